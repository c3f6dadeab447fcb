source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]

read_db $results/pdn.odb
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable is held by case analysis in the functional mode. It is set free here so that
# repair builds its buffer tree.
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set rc_group [$block findGroup RC]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN DOMAINS
# Flops are grouped by domain: clk_core and clk_axi in the always-on domain, and the RC region,
# whose gated clock comes from clk_core. Chains are divided among the domains by flop count.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm == "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm == "NULL"} {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getGroup] == $rc_group} {
    set domain rc
  } else {
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain ni {clk_core clk_axi}} {
      error "[$inst getName] is clocked from '$domain'"
    }
  }
  dict lappend flops $domain $inst
}

set chains [dict create]
dict for {domain members} $flops {
  dict set chains $domain 1
}
for {set spare [expr {$scan_chain_count - [dict size $chains]}]} {$spare > 0} {incr spare -1} {
  set best ""
  set best_length 0
  dict for {domain members} $flops {
    set length [expr {double([llength $members]) / [dict get $chains $domain]}]
    if {$length > $best_length} {
      set best $domain
      set best_length $length
    }
  }
  dict incr chains $best
}

# SCAN OUTPUTS
# Each port loses the constant that synthesis gave it, and the tie cell once it drives nothing.
# RC chains leave the region through an AND clamp in the always-on domain whose other input is
# the clamp enable, which test_mode holds open; the other chains end on a buffer. The end cells
# are made before placement so that they are placed, and buffered, with their neighbours.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Synthesis may have buffered the clamp enable: walk back over buffers and inverter pairs.
proc unbuffered_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver == ""} {
      break
    }
    set kind [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $kind]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[regexp {^INV} $kind]} {
      set inner [[$driver findITerm A] getNet]
      set second [net_driver $inner]
      if {$second != "" && [regexp {^INV} [[$second getMaster] getName]]} {
        set net [[$second findITerm A] getNet]
        continue
      }
    }
    break
  }
  return $net
}

set pass_nets {}
foreach inst [$block getInsts] {
  if {[regexp {u_clamp[^.]*\.g_bit.*\.u_and$} [$inst getName]]} {
    set net [unbuffered_net [[$inst findITerm B] getNet]]
    if {$net ni $pass_nets} {
      lappend pass_nets $net
    }
  }
}
if {[llength $pass_nets] != 1} {
  error "expected one clamp enable net, found [llength $pass_nets]"
}
set pass_net [lindex $pass_nets 0]

set index 0
set chain_ends {}
foreach domain [lsort [dict keys $chains]] {
  for {set chain 0} {$chain < [dict get $chains $domain]} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach net $inputs {
        if {[llength [$net getITerms]] == 1} {
          set tie [[lindex [$net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
          }
        }
      }
    }
    if {$domain == "rc"} {
      set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_clamp_$index"]
      [$gate findITerm B] connect $pass_net
    } else {
      set gate [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    }
    [$gate findITerm Y] connect $port_net
    lappend chain_ends $gate
    incr index
  }
}
if {$index != $scan_chain_count} {
  error "made $index scan chains, not $scan_chain_count"
}
global_connect

# GLOBAL PLACEMENT
# Global placement leaves some always-on cells inside the fence and the notch, which legalization
# moves out by up to 100 um, so the chains and the repair follow legalization.
# Placement looks at its global routes and swells cells where they crowd, towards a density of
# place_density. At 0.72 without that, the bank channels and their mouths in the middle band
# asked for up to 147% of what detailed routing can fill (runs/route-congestion.rst).
global_placement -timing_driven -routability_driven -density $place_density
rc_adopt_new_cells

# CLAMPS ALONG THE REGION EDGE
# Once the clamps are held on the edge, the rest is placed again from where it stands, so that
# the logic on both sides of each clamp draws up to it.
lassign [rc_place_clamps] south west
puts "clamps on the region edge: $south south, $west west"
detailed_placement
rc_hold_clamps
global_placement -incremental -timing_driven -routability_driven -density $place_density
rc_adopt_new_cells
detailed_placement

# SCAN CHAINS
# Each domain's flops are cut into equal chains along a serpentine through 10 um bands, and no
# chain ends on a synchronizer's first stage.
set band_height [expr {10.0 * [[$db getTech] getDbUnitsPerMicron]}]
proc serpentine_key {inst band_height} {
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc synchronizer_first_stage {inst} {
  return [regexp {sync[^.]*\.stage1} [$inst getName]]
}

set chain_file [open $results/scan_chains.txt w]
set index 0
foreach domain [lsort [dict keys $chains]] {
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lappend keyed [list {*}[serpentine_key $inst $band_height] $inst]
  }
  set ordered {}
  foreach item [lsort -index 1 -real [lsort -index 0 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set count [dict get $chains $domain]
  set size [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set cells [lrange $ordered [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]

    # The chain runs toward its scan-out pin, which keeps the last wire short.
    set pin [[$block findBTerm "scan_out\[$index\]"] getBBox]
    lassign [[lindex $cells 0] getLocation] first_x first_y
    lassign [[lindex $cells end] getLocation] last_x last_y
    set to_first [expr {abs($first_x - [$pin xMin]) + abs($first_y - [$pin yMin])}]
    set to_last [expr {abs($last_x - [$pin xMin]) + abs($last_y - [$pin yMin])}]
    if {$to_first < $to_last} {
      set cells [lreverse $cells]
    }
    if {[synchronizer_first_stage [lindex $cells end]]} {
      set cells [linsert [lrange $cells 0 end-1] 0 [lindex $cells end]]
    }
    if {[synchronizer_first_stage [lindex $cells end]]} {
      error "chain $index can only end on a synchronizer"
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $cells {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set gate [lindex $chain_ends $index]
    [$gate findITerm A] connect $previous

    puts $chain_file "chain $index domain $domain length [llength $cells] from scan_in\[$index\] to scan_out\[$index\] through [$gate getName]"
    foreach inst $cells {
      puts $chain_file "  [$inst getName]"
    }
    puts [format "scan chain %2d: %-8s %5d flops" $index $domain [llength $cells]]
    incr index
  }
}
close $chain_file

# REPAIR AND LEGALIZATION
# Repair would otherwise merge a clamp into the logic that reads it, or size it away.
foreach inst [rc_clamps] {
  $inst setDoNotTouch 1
}

# Repair builds the scan_en tree, takes out the long buffer chains that the slew repair leaves on
# wide fan-outs, and sees the scan links as loads. It keeps each link's logic, so a chain may
# gain buffers or inverter pairs.
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 10
puts "scan_en port drives [llength [$scan_enable getITerms]] pins after repair"
rc_adopt_new_cells
detailed_placement
check_placement -verbose
global_connect
rc_connect_supply $results/place_rc_supply.rpt
foreach net {VDD VDD_RC VSS} {
  check_power_grid -net $net -error_file $results/place_grid_$net.rpt
}

# RESULTS
write_db $results/placed.odb
write_def $results/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $results/ptu_placed.v
exit

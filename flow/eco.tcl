source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

read_db $results/routed.odb
set ::clock_tree_built 1
source $::env(PLACE_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
hook_extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side}
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

proc report_state {label} {
  hook_extract
  puts "$label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# PORT BUFFERS
# Every input must meet only buffers or inverters, and every output must be driven by one, so
# that the block's ports show the same cells to the integrator. Placement left 82 ports on
# logic (sign-off's electrical check, run signoff-01). Each gets a buffer at its pin, legalized
# with every other cell locked, and its two nets are routed again.
proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_on_logic {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] == "INPUT" && [$iterm isInputSignal] && ![buffer_like [$iterm getInst]]} {
      return 1
    }
    if {[$bterm getIoType] == "OUTPUT" && [$iterm isOutputSignal] && ![buffer_like [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffers {}
set touched_nets {}
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || ![port_on_logic $bterm]} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] == "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer -net_name port_net -location $location]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports $name] \
      -buffer_name port_buffer -net_name port_net -location $location]
  }
  lappend port_buffers [$block findInst [get_full_name $buffer]]
}
foreach inst $port_buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $port_buffers $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
hook_detailed_route $results/eco_drc.rpt 1800
puts "port buffers: [llength $port_buffers] inserted, [llength [lsort -unique $touched_nets]] nets routed again"

# PORT REGISTER CLOCKS
# The specification keeps the port registers of clk_core within 30 ps of the mean clock arrival
# at SS. The tree stage raises the buffers above a late port register one size, but stops at a
# clock gate, so the gated branches of the DRAM port, recompaction control and the banks (an x1
# clock gate behind a leaf buffer, with an x12 buffer after the gate) come out up to 35 ps late.
# Here, on extracted wires at the slow corner, each branch that holds a port register more than
# port_window_aim late loses one buffer stage:
# - a gated branch whose gate drives one buffer: the buffer is taken out and the gate, made the
#   kit's x8 (ICGx8DC), drives the branch's registers itself. With an x4 one branch, whose
#   registers lie 60 um apart, had 50 ps clock edges at TT; with the x8 the block's worst stays
#   at 35 ps;
# - any other branch is lifted: the cell that heads it takes its clock from the input net of the
#   buffer that drove it. A lift loads the net above, whose other branches then come later, so it
#   is kept for the few branches without a gate.
# No change is made that would bring a branch more than port_window_aim early. Changed cells are
# legalized with every other cell locked, and the nets on them are routed again. The stage stops
# when a port register stays outside the window.
# Port registers are counted as sign-off counts them in mode func: the registers on a path from or
# to any port but the clocks and the two that func holds constant (scan_en, test_mode), so the scan
# chains' first and last registers and the reset synchronizers' first stages count too.
set port_window 30.0
set port_window_aim 25.0
set merged_gate ICGx8DC_ASAP7_75t_L

proc clk_core_arrival {pin_name} {
  return [clock_arrival $pin_name slow clk_core]
}

proc window_cone {net direction} {
  set found {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set register [string match SDF* [[$inst getMaster] getName]]
      set next {}
      if {$direction == "in" && [$iterm isInputSignal]} {
        if {$register && [[$iterm getMTerm] getName] in {D SI}} {
          lappend found $inst
        } elseif {![sequential $inst]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      } elseif {$direction == "out" && [$iterm isOutputSignal]} {
        if {$register} {
          lappend found $inst
        } elseif {![sequential $inst]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] != "NULL" && [[$other getNet] getSigType] == "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      foreach other $next {
        if {![dict exists $seen [$other getName]]} {
          dict set seen [$other getName] 1
          lappend queue $other
        }
      }
    }
  }
  return $found
}

proc window_registers {} {
  global block
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [regexp {^(clk_|scan_en$|test_mode$)} [$bterm getName]]} {
      continue
    }
    set direction [expr {[$bterm getIoType] == "INPUT" ? "in" : "out"}]
    foreach inst [window_cone $net $direction] {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

# Port registers of clk_core with their offset from the mean arrival at every register of clk_core.
proc port_register_offsets {} {
  global block
  set mean [mean_arrival [register_clock_pins [$block getInsts]] slow clk_core]
  set offsets {}
  foreach inst [window_registers] {
    set arrival [clk_core_arrival "[$inst getName]/CLK"]
    if {$arrival != ""} {
      lappend offsets [list $inst [expr {$arrival - $mean}]]
    }
  }
  return [list $mean $offsets]
}

proc report_port_window {label} {
  global port_window
  lassign [port_register_offsets] mean offsets
  set worst [lindex [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1]) ? 1 : 0}}}} $offsets] 0]
  set late [tcl::mathfunc::max {*}[lmap entry $offsets {lindex $entry 1}]]
  set early [tcl::mathfunc::min {*}[lmap entry $offsets {lindex $entry 1}]]
  set over [llength [lmap entry $offsets {expr {abs([lindex $entry 1]) > $port_window ? 1 : [continue]}}]]
  puts [format "port register window %s: mean %.1f ps, %d port registers from %+.1f to %+.1f ps, %d over %.0f ps, furthest %s" \
    $label $mean [llength $offsets] $early $late $over $port_window [[lindex $worst 0] getName]]
  return [list $offsets $over]
}

# The cell that heads a register's clock branch: its clock gate, or its leaf buffer.
proc branch_head {inst} {
  set leaf [net_driver_iterm [[$inst findITerm CLK] getNet]]
  if {$leaf == ""} {
    return ""
  }
  set head [$leaf getInst]
  if {[is_clock_buffer $head]} {
    set above [net_driver_iterm [[$head findITerm A] getNet]]
    if {$above != "" && [string match ICG* [[[$above getInst] getMaster] getName]]} {
      set head [$above getInst]
    }
  }
  return $head
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The buffer after a clock gate that drives it alone, or nothing.
proc gate_buffer {gate} {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return ""
  }
  set loads [input_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] != 1} {
    return ""
  }
  set buffer [[lindex $loads 0] getInst]
  if {![is_clock_buffer $buffer] || [string match sram_* [$buffer getName]] || [$buffer getGroup] != [$gate getGroup]} {
    return ""
  }
  return $buffer
}

hook_extract
lassign [report_port_window "on the routed database"] offsets over_before
set branches [dict create]
foreach entry $offsets {
  lassign $entry inst offset
  if {$offset <= $port_window_aim} {
    continue
  }
  set head [branch_head $inst]
  if {$head == ""} {
    continue
  }
  if {![dict exists $branches [$head getName]] || [dict get $branches [$head getName] offset] < $offset} {
    dict set branches [$head getName] [dict create head $head offset $offset]
  }
}
global_route -start_incremental
set merged 0
set lifted 0
set changed_cells {}
set reroute_nets {}
set removed_buffers 0
dict for {name branch} $branches {
  set head [dict get $branch head]
  set offset [dict get $branch offset]
  set buffer [gate_buffer $head]
  if {$buffer != ""} {
    set gain [expr {[clk_core_arrival "[$buffer getName]/Y"] - [clk_core_arrival "[$buffer getName]/A"]}]
    if {$offset - $gain < -$port_window_aim} {
      puts [format "port register clocks: %s is not changed, as %+.1f ps less %.1f ps would be too early" $name $offset $gain]
      continue
    }
    set buffer_name [$buffer getName]
    set gate_net [[$head findITerm GCLK] getNet]
    set branch_net [[$buffer findITerm Y] getNet]
    foreach iterm [input_loads $branch_net] {
      $iterm disconnect
      $iterm connect $gate_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch_net
    incr removed_buffers
    set old_master [[$head getMaster] getName]
    $head swapMaster [[ord::get_db] findMaster $merged_gate]
    lappend changed_cells $head
    incr merged
    puts [format "port register clocks: %s (%s, now %s) drives its branch without %s, %+.1f ps less about %.1f ps" \
      $name $old_master $merged_gate $buffer_name $offset $gain]
    continue
  }
  set input [clock_input $head]
  set lower_net [$input getNet]
  set driver_iterm [net_driver_iterm $lower_net]
  if {$driver_iterm == ""} {
    continue
  }
  set driver [$driver_iterm getInst]
  set upper_net [[$driver findITerm A] getNet]
  set upper_driver [expr {$upper_net == "NULL" ? "" : [net_driver_iterm $upper_net]}]
  if {![is_clock_buffer $driver] || [string match sram_* [$driver getName]] || $upper_driver == ""
      || [$driver getGroup] != [$head getGroup] || [[$upper_driver getInst] getGroup] != [$head getGroup]} {
    puts "port register clocks: $name is not changed, as its driver [$driver getName] heads no clock buffer of its domain"
    continue
  }
  set gain [expr {[clk_core_arrival [iterm_name $driver_iterm]] - [clk_core_arrival "[$driver getName]/A"]}]
  if {$offset - $gain < -$port_window_aim} {
    puts [format "port register clocks: %s is not changed, as %+.1f ps less %.1f ps would be too early" $name $offset $gain]
    continue
  }
  $input disconnect
  $input connect $upper_net
  lappend reroute_nets $upper_net
  incr lifted
  puts [format "port register clocks: %s lifted from %s to %s, %+.1f ps less about %.1f ps" \
    $name [$lower_net getName] [$upper_net getName] $offset $gain]
  if {[llength [input_loads $lower_net]] == 0} {
    puts "port register clocks: [$driver getName] has no load left and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $lower_net
    incr removed_buffers
  } else {
    lappend reroute_nets $lower_net
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed_cells $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend reroute_nets [$iterm getNet]
    }
  }
}
set reroute_nets [lsort -unique $reroute_nets]
foreach net $reroute_nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
hook_detailed_route $results/eco_clock_drc.rpt 1800
puts "port register clocks: [dict size $branches] late branches, $merged gates drive their branch, $lifted lifted, $removed_buffers buffers removed, [llength $reroute_nets] nets routed again"
hook_extract
lassign [report_port_window "after the change"] offsets over_after
if {$over_after > 0} {
  error "$over_after port registers of clk_core stay more than $port_window ps from the mean arrival at SS"
}

# TIMING
# Each round repairs on extracted wires, routes the touched nets again and is undone if it
# loses. Nothing is changed where setup and hold already meet their margins. The margins cover
# the few picoseconds by which sign-off's timing has differed from the router's: on the grid of
# run route-L the router read hold +9.7 ps where sign-off read +5.9 ps at FF (signoff-04).
set setup_margin 10
set hold_margin 12
report_state "routed"
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup < $setup_margin || $hold < $hold_margin} {
  hook_repair_routed 3 $hold_margin 1800 $setup_margin
}

# ROUTING MARKERS
set markers [hook_finish_route]
puts "router markers left: $markers"

# CHECKS
global_connect
rc_connect_supply $results/eco_rc_supply.rpt
check_placement -verbose
report_state "after the ECO"

# RESULTS
write_db $results/eco.odb
write_def $results/eco.def
exit

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

read_db $::env(PLACE_RESULTS)/placed.odb
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set rc_group [$block findGroup RC]

# MACRO PINS ON TRACKS
# The floorplan puts every SRAM's pins on the M4 tracks; a database without them would not route.
set track_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [lrange [$track_grid getGridY] 0 1] track_origin next_track
set track_pitch [expr {$next_track - $track_origin}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [[$inst findITerm clk] getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch != 0} {
      error "[$inst getName] has its pins between the M4 tracks"
    }
  }
}

# RC CLOCK GATE
# The RC gate is the clock gate that drives the page buffers.
set rc_gate ""
foreach inst [$rc_group getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set driver [net_driver_iterm [[$inst findITerm clk] getNet]]
    while {$driver != "" && [is_clock_buffer [$driver getInst]]} {
      set driver [net_driver_iterm [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver != "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set rc_gate [$driver getInst]
    }
  }
}
if {$rc_gate == "" || [$rc_gate getGroup] == $rc_group} {
  error "the page buffers have no clock gate in the always-on domain"
}
set rc_clock [[$rc_gate findITerm GCLK] getNet]

# RC CLOCK BRANCH
# Clock gates that synthesis infers for the engine can be named outside its hierarchy, and then
# stand outside the region on the always-on supply. Every cell behind the RC gate joins the
# region, so the gated branch stays inside it; the RC gate itself stays in the always-on domain.
proc rc_adopt_clock_branch {} {
  global rc_clock rc_group
  set adopted 0
  foreach net [clock_nets $rc_clock 1] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst getGroup] != $rc_group && ![[$inst getMaster] isBlock]} {
        $rc_group addInst $inst
        incr adopted
      }
    }
  }
  return $adopted
}

proc legalize {} {
  set clock_cells [rc_adopt_clock_branch]
  set cells [rc_adopt_new_cells]
  puts "RC region adopts $clock_cells clock cells and $cells other cells"
  detailed_placement
}

legalize
rc_connect_supply $results/cts_rc_supply_before.rpt

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked far ahead of the
# registers. Their clock pins are taken off before the tree and hung back on it afterwards.
set sram_groups {}
set sram_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
      set group bank$bank
    } else {
      set group page_buffer_[llength [dict keys $sram_groups page_buffer*]]
    }
    dict set sram_roots $group [[$pin getNet] getName]
    dict lappend sram_groups $group $inst
    $pin disconnect
  }
}

# CLOCK TREE
# Wires of the tree are estimated as M5, where the trunks are routed, rather than by the
# platform's average of 51 ohm/um. The skew bound leaves the port registers well inside their
# 30 ps window, and the slew aim keeps the registers' clock edges under 60 ps at TT.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 20 -max_slew 45 -max_sink_slew 55 -apply_ndr none
estimate_parasitics -placement

# EARLY SRAM CLOCKS
# Each bank's two ways share a driver in the channel between them, and each page buffer has
# its own west of its pins, so that the SRAM clock edges stay sharp. A feed buffer carries the
# clock to that driver from a tap on the tree. It stands at the tap's driver or halfway to the
# SRAMs, so that the long wire loads the feed buffer and not the tree. Taps are tried in the
# order of their estimated arrival at the SRAM, and every try corrects the estimate. A clock
# gate's output is no tap, since its x1 drive would slow its whole branch. The best
# taps are then tried with other feed sizes and places, until the SRAM pins come within the
# tolerance of the mean arrival at the group's registers less the offset. The page buffers
# are held to the RC registers.
set sram_clock_offset 60.0
set sram_clock_tolerance 4.0
set sram_clock_tries 16
set sram_tap_reach 200.0            ;# um from the tap's driver to the SRAM pins
set sram_buffer_delay 60.0          ;# first guess of both buffers' delay, in ps
set sram_wire_delay 0.2             ;# first guess of the wire's, in ps per um
set sram_feed_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc group_registers {group} {
  global block rc_group
  set insts {}
  if {[string match page_buffer* $group]} {
    return [$rc_group getInsts]
  }
  set prefix "g_bank\\\[[string range $group 4 end]\\\]."
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Arrival at the group's first SRAM with the feed buffer of the given size on the tap, at a
# share of the way from the tap's driver to the SRAM driver.
proc try_tap {feed driver sram tap size share} {
  global db block
  lassign [dict get $tap location] tap_x tap_y
  lassign [$driver getLocation] driver_x driver_y
  $feed swapMaster [$db findMaster $size]
  $feed setLocation [expr {int($tap_x + $share * ($driver_x - $tap_x))}] [expr {int($tap_y + $share * ($driver_y - $tap_y))}]
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect [$block findNet [dict get $tap net]]
  estimate_parasitics -placement
  set arrival [clock_arrival "[$sram getName]/clk" slow clk_core]
  [$feed findITerm A] disconnect
  return $arrival
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set sram_report [open $results/sram_clocks.rpt w]
puts $sram_report [format "%-14s %9s %9s %9s %9s %9s %-20s %5s %s" group registers mean target sram offset feed share tap_net]
dict for {group insts} $sram_groups {
  set sram [lindex $insts 0]
  set root_net [$block findNet [dict get $sram_roots $group]]
  set registers [register_clock_pins [group_registers $group] 10]
  set register_mean [mean_arrival $registers slow clk_core]
  set target [expr {$register_mean - $sram_clock_offset}]

  # SRAM driver
  set x 0
  set y 0
  foreach inst $insts {
    lassign [[$inst findITerm clk] getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x / [llength $insts]}]
    set y [expr {$y + $pin_y / [llength $insts]}]
  }
  if {[llength $insts] == 1} {
    set x [expr {$x - 2 * $dbu}]
  }
  set driver [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] "sram_clock_buffer_$group"]
  $driver setLocation [expr {int($x)}] [expr {int($y) - [[$driver getMaster] getHeight]}]
  $driver setPlacementStatus PLACED
  set sram_net [new_clock_net "sram_clock_$group"]
  [$driver findITerm Y] connect $sram_net
  foreach inst $insts {
    [$inst findITerm clk] connect $sram_net
  }
  set feed [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] "sram_clock_feed_$group"]
  set feed_net [new_clock_net "sram_feed_$group"]
  [$feed findITerm Y] connect $feed_net
  [$driver findITerm A] connect $feed_net

  set taps {}
  foreach net [clock_nets $root_net] {
    set tap_driver [net_driver_iterm $net]
    if {$tap_driver == "" || ![is_clock_buffer [$tap_driver getInst]] || [string match sram_* [$net getName]]} {
      continue
    }
    set tap_arrival [clock_arrival [iterm_name $tap_driver] slow clk_core]
    if {$tap_arrival == ""} {
      continue
    }
    lassign [[$tap_driver getInst] getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance <= $sram_tap_reach} {
      lappend taps [dict create net [$net getName] arrival $tap_arrival distance $distance location [list $tap_x $tap_y]]
    }
  }

  set tried {}
  set correction $sram_buffer_delay
  for {set try 0} {$try < $sram_clock_tries && [llength $taps] > 0} {incr try} {
    set ranked {}
    set index 0
    foreach tap $taps {
      set estimate [expr {[dict get $tap arrival] + $correction + $sram_wire_delay * [dict get $tap distance]}]
      lappend ranked [list [expr {abs($estimate - $target)}] $estimate $index]
      incr index
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] gap estimate index
    set tap [lindex $taps $index]
    set taps [lreplace $taps $index $index]
    set arrival [try_tap $feed $driver $sram $tap BUFx8_ASAP7_75t_L 0.0]
    set correction [expr {$correction + $arrival - $estimate}]
    lappend tried [list [expr {abs($arrival - $target)}] $arrival $tap BUFx8_ASAP7_75t_L 0.0]
    puts [format "SRAM clock %s: tap %s, arrival %.1f ps for %.1f" $group [dict get $tap net] $arrival $target]
    if {abs($arrival - $target) <= $sram_clock_tolerance} {
      break
    }
  }
  if {[llength $tried] == 0} {
    error "no clock net within $sram_tap_reach um of the $group SRAMs"
  }

  set tried [lsort -real -index 0 $tried]
  if {[lindex $tried 0 0] > $sram_clock_tolerance} {
    foreach candidate [lrange $tried 0 2] {
      set tap [lindex $candidate 2]
      foreach size $sram_feed_sizes {
        foreach share {0.0 0.5} {
          set arrival [try_tap $feed $driver $sram $tap $size $share]
          lappend tried [list [expr {abs($arrival - $target)}] $arrival $tap $size $share]
        }
      }
    }
    set tried [lsort -real -index 0 $tried]
  }

  lassign [lindex $tried 0] gap arrival tap size share
  try_tap $feed $driver $sram $tap $size $share
  [$feed findITerm A] connect [$block findNet [dict get $tap net]]
  set_dont_touch [get_cells [list [$feed getName] [$driver getName]]]
  puts $sram_report [format "%-14s %9d %9.1f %9.1f %9.1f %9.1f %-20s %5.2f %s" $group [llength $registers] $register_mean \
    $target $arrival [expr {$register_mean - $arrival}] $size $share [dict get $tap net]]
}
close $sram_report
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] == "NULL"} {
    error "the clock pin of [$inst getName] is left open"
  }
}
# PORT REGISTER CLOCKS
# Port budgets count from the mean clock arrival, and the port registers must stay within 30 ps
# of it. The tree left its latest registers, port registers among them, on long branches ending
# in small leaf buffers, up to 40 ps late once routed (run route-J). Every clock buffer that drives
# a port register estimated more than port_clock_margin late, and the two buffers above it, go up
# one size.
set port_clock_margin 8.0
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
set clock_mean [mean_arrival [register_clock_pins [$block getInsts] 10] slow clk_core]
set late_registers 0
set raised [dict create]
foreach inst [port_registers $block] {
  set pin [$inst findITerm CLK]
  set arrival [clock_arrival [iterm_name $pin] slow clk_core]
  if {$arrival == "" || $arrival - $clock_mean <= $port_clock_margin} {
    continue
  }
  incr late_registers
  set net [$pin getNet]
  for {set level 0} {$level < 3} {incr level} {
    set driver [net_driver_iterm $net]
    if {$driver == "" || ![is_clock_buffer [$driver getInst]] || [string match sram_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    dict set raised [$buffer getName] $buffer
    set net [[$buffer findITerm A] getNet]
  }
}
set raised_count 0
foreach buffer [dict values $raised] {
  set size [lsearch -exact $clock_buffer_sizes [[$buffer getMaster] getName]]
  if {$size >= 0 && $size < [llength $clock_buffer_sizes] - 1} {
    $buffer swapMaster [$db findMaster [lindex $clock_buffer_sizes [expr {$size + 1}]]]
    incr raised_count
  }
}
puts [format "port register clocks: mean %.1f ps, %d port registers over %.0f ps late, %d clock buffers one size up" \
  $clock_mean $late_registers $port_clock_margin $raised_count]

estimate_parasitics -placement
legalize

# TIMING REPAIR
# Port budgets count from the mean arrival at the port registers, which exists only now.
# The scan enable is set free again, so that shift paths get their hold repair.
set ::clock_tree_built 1
source $::env(PLACE_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 10
repair_timing -hold -hold_margin 12
legalize
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# SUPPLIES AND CHECKS
check_placement -verbose
global_connect
rc_connect_supply $results/cts_rc_supply.rpt

# RESULTS
write_db $results/cts.odb
write_def $results/cts.def
exit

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
# clock gate, and cannot speed a branch whose buffers are already the largest; the gated branches
# of the DRAM port and recompaction control, an x1 clock gate behind a leaf buffer with an x12
# buffer after it, come out late.
# Here, on extracted wires at the slow corner, a branch that holds a port register more than
# port_window_aim late is lifted one level: the cell that heads it (its clock gate, or its leaf
# buffer where there is none) takes its clock from the input net of the buffer that drove it, and
# so skips that buffer's delay. A lift that would bring the branch more than port_window_aim early
# is not made, and a buffer left without loads is removed. The nets that changed are routed
# again. The stage stops when a port register stays outside the window.
set port_window 30.0
set port_window_aim 25.0

proc clk_core_arrival {pin_name} {
  return [clock_arrival $pin_name slow clk_core]
}

# Port registers of clk_core with their offset from the mean arrival at every register of clk_core.
proc port_register_offsets {} {
  global block
  set mean [mean_arrival [register_clock_pins [$block getInsts]] slow clk_core]
  set offsets {}
  foreach inst [port_registers $block] {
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

# The cell that heads a register's clock branch, and its clock input.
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
set lifted 0
set lift_nets {}
set removed_buffers 0
dict for {name branch} $branches {
  set head [dict get $branch head]
  set offset [dict get $branch offset]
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
    puts "port register clocks: $name is not lifted, as its driver [$driver getName] heads no clock buffer of its domain"
    continue
  }
  set gain [expr {[clk_core_arrival [iterm_name $driver_iterm]] - [clk_core_arrival "[$driver getName]/A"]}]
  if {$offset - $gain < -$port_window_aim} {
    puts [format "port register clocks: %s is not lifted, as %+.1f ps less %.1f ps would be too early" $name $offset $gain]
    continue
  }
  $input disconnect
  $input connect $upper_net
  lappend lift_nets $lower_net $upper_net
  incr lifted
  puts [format "port register clocks: %s lifted from %s to %s, %+.1f ps less about %.1f ps" \
    $name [$lower_net getName] [$upper_net getName] $offset $gain]
  set loads 0
  foreach iterm [$lower_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    puts "port register clocks: [$driver getName] has no load left and is removed"
    set lift_nets [lsearch -all -inline -not -exact $lift_nets $lower_net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $lower_net
    incr removed_buffers
  }
}
foreach net [lsort -unique $lift_nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
hook_detailed_route $results/eco_clock_drc.rpt 1800
puts "port register clocks: [dict size $branches] late branches, $lifted lifted, $removed_buffers buffers removed, [llength [lsort -unique $lift_nets]] clock nets routed again"
hook_extract
lassign [report_port_window "after the lifts"] offsets over_after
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

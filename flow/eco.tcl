source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]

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

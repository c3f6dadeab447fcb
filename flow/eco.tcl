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

# TIMING
# Each round repairs on extracted wires, routes the touched nets again and is undone if it
# loses. Nothing is changed where setup and hold already meet their margins.
report_state "routed"
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup < 0 || $hold < 0} {
  hook_repair_routed 3 3 1800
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

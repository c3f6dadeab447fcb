source [file join [file dirname [info script]] corners.tcl]

# ROUTING OF THE TRIAL'S CONNECTIONS ON THE ROUTED DATABASE
# The mapping stage took the wires off every net whose pins changed. Where the held routing of 1.1
# does not close, these nets are routed as the insertion of 1.2 routed its own (flow/eco2_route.tcl):
# the global routes of the touched nets anew in an incremental session, then the detailed router
# around the wires that are there, moving a neighbour only where a new wire cannot pass otherwise.
read_db $results/eco3_2_scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

set block [ord::get_db_block]
set list [open $results/eco3_touched.txt]
set touched [split [string trim [read $list]] "\n"]
close $list

global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
puts "routing: [llength $touched] nets"

hook_detailed_route $results/eco3_route_drc.rpt 1800
set markers 0
set report [open $results/eco3_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report
set faults [hook_check_wiring]
puts "routing: $markers markers, $faults wiring faults"
if {$markers + $faults > 0} {
  error "the change's routing leaves $markers markers and $faults wiring faults"
}
write_db $results/eco3_3_routed.odb
puts "saved $results/eco3_3_routed.odb"
exit

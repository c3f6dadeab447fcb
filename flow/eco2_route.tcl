source [file join [file dirname [info script]] corners.tcl]

# ROUTING OF THE SPARES' NETS
# The tie nets are new, and each leaf that took spare flops keeps its wires and gains the branches to
# them. Both are routed on the routed database of 1.1: the global routes of the touched nets are
# made anew in an incremental session, and the detailed router then routes them around the wires
# that are there, moving a neighbour only where a new wire cannot pass otherwise. The held routing
# of 1.1, with every other net as fixed shapes, did not close here (run eco2-01: pins walled in,
# and more nets than tracks at the clusters). The nets that moved are counted against 1.1's DEF
# afterwards, and sign-off's goal bounds them.
read_db $results/eco2_3_connected.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

set block [ord::get_db_block]
set list [open $results/eco2_touched.txt]
set touched [split [string trim [read $list]] "\n"]
close $list

# An incremental session sees only the edits made in it: the spare pins of each touched net are
# taken off and put on again.
global_route -start_incremental
set pins 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $net
      incr pins
    }
  }
}
global_route -end_incremental -verbose
puts "routing: [llength $touched] nets with $pins spare pins"

hook_detailed_route $results/eco2_route_drc.rpt 1800
set markers 0
set report [open $results/eco2_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report
set faults [hook_check_wiring]
puts "routing: $markers markers, $faults wiring faults"
if {$markers + $faults > 0} {
  error "the spares' routing leaves $markers markers and $faults wiring faults"
}
write_db $results/eco2_4_routed.odb
write_def $results/eco2_4_routed.def
puts "saved $results/eco2_4_routed.odb"
exit

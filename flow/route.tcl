source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]

read_db $results/cts.odb
set ::clock_tree_built 1
source $::env(PLACE_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
hook_extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers

proc legalize {} {
  puts "RC region adopts [rc_adopt_new_cells] cells"
  detailed_placement
}

# ROUTABILITY
# A trial route of a copy judges the placement first. On a die that it calls unlikely to close,
# detailed routing was seen to stop with over 170,000 violations, so the stage stops here.
if {![hook_check_routability $results/routability.rpt]} {
  error "the placement is not likely to route, see $results/routability.rpt"
}

# GLOBAL ROUTE
# The tracks are given to the global router in full: with a sixth of them held back the middle
# band overflowed on thousands of edges. The route stops here when more gcell edges overflow
# than ROUTE_MAX_OVERFLOW allows, none by default. The router writes its report only when some
# edge overflows.
set max_overflow [expr {[info exists ::env(ROUTE_MAX_OVERFLOW)] ? $::env(ROUTE_MAX_OVERFLOW) : 0}]
file delete $results/global_congestion.rpt
global_route -allow_congestion -congestion_report_file $results/global_congestion.rpt -verbose
set overflow 0
if {[file exists $results/global_congestion.rpt]} {
  set report [open $results/global_congestion.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
puts "global route overflow: $overflow gcell edges"
if {$overflow > $max_overflow} {
  error "global route leaves $overflow overflowing gcell edges, see $results/global_congestion.rpt"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -max_passes 10
repair_timing -hold -hold_margin 10
legalize
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
global_connect
rc_connect_supply $results/global_rc_supply.rpt
write_db $results/global.odb
write_def $results/global.def

# DETAILED ROUTE
# Eight threads here, since this step is most of the run time. The time limit stops a route
# that does not converge; its violations are then left for the report.
set_thread_count 8
hook_detailed_route $results/route_drc.rpt 5400

# REPAIR ON EXTRACTED WIRES
hook_repair_routed 2 5 1800
global_connect
rc_connect_supply $results/route_rc_supply.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "wiring faults: [hook_check_wiring]"

# RESULTS
write_db $results/routed.odb
write_def $results/routed.def
exit

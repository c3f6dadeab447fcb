source [file join [file dirname [info script]] common.tcl]

read_db $results/placed.odb
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -multiple_clock > $results/place_check_setup.rpt

# TIMING AT THE SLOW CORNER
# Clocks are ideal here, since the tree is built later.
estimate_parasitics -placement
set timing $results/place_timing.rpt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_worst_slack -max
report_tns -max

# CONGESTION
# A global route of the placed cells shows where the tracks run short; it is not kept.
global_route -allow_congestion -congestion_report_file $results/place_congestion.rpt -verbose
exit

source [file join [file dirname [info script]] corners.tcl]

# FINAL DATABASE OF RELEASE 1.3
# 1.2's fill and every spare keep their places, so nothing is placed here: the stage checks the
# routed database and writes the results.
read_db $results/eco3_3_routed.odb
set final $::env(FINAL_RESULTS)
file mkdir $final
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
foreach net {VDD VDD_RC VSS} {
  check_power_grid -net $net -error_file $results/final_grid_$net.rpt
}
set_thread_count 8
hook_check_drc $results/final_drc.rpt
set_thread_count 4
set markers 0
set report [open $results/final_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report
set wiring_faults [hook_check_wiring]
puts "markers: $markers"
puts "wiring faults: $wiring_faults"
if {$markers + $wiring_faults > 0} {
  error "the routed database has $markers markers and $wiring_faults wiring faults"
}
puts "cells: [llength [$block getInsts]]"

# RESULTS
# The netlist leaves out taps and fillers, which have no function.
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER)} $name] && $name ni $physical} {
    lappend physical $name
  }
}
write_db $final/ptu.odb
write_def $final/ptu.def
write_verilog -remove_cells $physical $final/ptu.v
exit

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] rc_domain.tcl]

read_db $results/eco.odb
set final $::env(FINAL_RESULTS)
file mkdir $final

# FILL
# Plain fillers of all three flavours close every row, since a gap takes the flavour of its
# neighbours. Decap cells are left out, because after routing they can break spacing to the
# wires above them. Fillers in the region take VDD_RC like its other cells.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
puts "RC region adopts [rc_adopt_new_cells] fillers"
global_connect
rc_connect_supply $results/final_rc_supply.rpt
foreach net {VDD VDD_RC VSS} {
  check_power_grid -net $net -error_file $results/final_grid_$net.rpt
}

# CHECKS
check_placement -verbose
set_thread_count 8
hook_check_drc $results/final_drc.rpt
set_thread_count 4
set drc_file [open $results/final_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set wiring_faults [hook_check_wiring]
puts "design-rule violations: $drc_violations, wiring faults: $wiring_faults"
if {$drc_violations > 0 || $wiring_faults > 0} {
  error "the routed layout has $drc_violations design-rule violations and $wiring_faults wiring faults"
}

# RESULTS
# The netlist leaves out taps and fillers, which have no function.
write_db $final/ptu.odb
write_def $final/ptu.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fillers] $final/ptu.v
exit

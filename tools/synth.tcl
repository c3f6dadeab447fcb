set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first threshold listed gives the flops and clock gates; the SRAM comes last because the first file sets the units
read_liberty $::env(SYNTH_LIBERTY)

# SLVT HELD BACK
# SLVT leaks most, so only the cells listed may be taken in that flavour
set_dont_use *_ASAP7_75t_SL
unset_dont_use [lmap cell $::env(SYNTH_SLVT_CELLS) { string cat $cell _ASAP7_75t_SL }]

# CELLS BARRED
# Fractional drives crowd the pins, as in the kit's own flow
set barred {*x1p*_ASAP7* *xp*_ASAP7*}
# Every flop needs a scan twin for the swap after the floorplan, and only the first threshold gives flops
lappend barred DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
lappend barred DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
lappend barred ICG*
set_dont_use $barred
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# SPARE CELLS ONLY
# A trial of a metal-only change names in SYNTH_ONLY_CELLS every cell that it may take, the spare
# cells' types with the flop and the ties, and every other cell of the kit but the clock gate is barred.
if {[info exists ::env(SYNTH_ONLY_CELLS)] && $::env(SYNTH_ONLY_CELLS) ne ""} {
  set_dont_use *_ASAP7_75t_*
  unset_dont_use [concat $::env(SYNTH_ONLY_CELLS) $::env(SYNTH_CLOCK_GATE)]
}

# DESIGN
# The recompaction engine is the switched domain and stays a module of its own, so that its cells
# carry its path in their names and the layout can fence them by it. No logic may cross its border,
# because every signal that leaves it must pass a clamp first.
set_keep_hierarchy ptu_rc_engine

# MSHR_ENTRIES is left to the RTL unless a size trial names it
set parameters {}
if {$::env(MSHR_ENTRIES) ne ""} {
  lappend parameters -parameter MSHR_ENTRIES=$::env(MSHR_ENTRIES)
}
read_rtl -top ptu {*}$parameters $::env(RTL_FILES)

# Registers keep their names and values, so the equivalence check and sign-off pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4

# Each clamp bit is a kit AND cell that must survive as written, also where its data is constant
set_dont_touch [get_cells u_ctrl.u_clamp_*]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the clock tree is not charged to them here
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/hints
# The layout and the checks read one flat module, in which the cells made inside the engine still
# carry its path
write_netlist -flat -paths $out_dir/ptu.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
foreach clock {clk_core clk_axi} {
  report_checks -path_count 1 -to [get_clocks $clock] > $out_dir/timing_$clock.rpt
  report_checks -path_count 100 -to [get_clocks $clock] -format end >> $out_dir/timing_$clock.rpt
}

# Worst path into each unit and to the outputs, for the RTL owners
set units {g_lane g_bank u_req_xbar u_dram_port u_ctrl.u_rc_ctrl u_ctrl.u_regs u_ctrl.u_rc_engine u_ctrl.u_axi}
report_checks -path_count 20 -to [all_outputs] -format end > $out_dir/timing_units.rpt
foreach unit $units {
  report_checks -path_count 1 -to [get_pins -quiet $unit*/D] >> $out_dir/timing_units.rpt
}
report_check_types > $out_dir/design_rules.rpt

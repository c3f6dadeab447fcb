# The common files lie beside this one unless PTU_SDC_DIR names their folder
if {[info exists ::env(PTU_SDC_DIR)]} {
  set sdc_dir $::env(PTU_SDC_DIR)
} else {
  set sdc_dir [file dirname [info script]]
}

# CLOCKS
set core_period 10000
set axi_period 10000
source [file join $sdc_dir clocks.sdc]

# MODE
# In shift every flop takes its scan input, and every clock gate is held open by its test enable
set_case_analysis 1 [get_ports scan_en]
# Every clamp is held open, so the chains of the recompaction domain shift through them
set_case_analysis 1 [get_ports test_mode]

# PORTS
source [file join $sdc_dir drivers.sdc]
set lane_budget 3000
set dram_budget 3000
set compressor_budget 3000
set control_budget 3000
set scan_budget 3000
source [file join $sdc_dir ports.sdc]

# EXCEPTIONS
source [file join $sdc_dir exceptions.sdc]

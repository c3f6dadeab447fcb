# The common files lie beside this one unless PTU_SDC_DIR names their folder
if {[info exists ::env(PTU_SDC_DIR)]} {
  set sdc_dir $::env(PTU_SDC_DIR)
} else {
  set sdc_dir [file dirname [info script]]
}

# CLOCKS
set core_period 909
set axi_period 1818
source [file join $sdc_dir clocks.sdc]

# MODE
# Scan is off, so every scan mux and every clock gate's test enable stays on its functional input
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so every clamp follows its enable register
set_case_analysis 0 [get_ports test_mode]

# PORTS
source [file join $sdc_dir drivers.sdc]
set lane_budget 360
set dram_budget 455
set compressor_budget 320
set control_budget 820
set scan_budget 360
source [file join $sdc_dir ports.sdc]

# EXCEPTIONS
source [file join $sdc_dir exceptions.sdc]

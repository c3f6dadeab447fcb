if {[info exists ::env(PTU_SDC_DIR)]} {
  source [file join $::env(PTU_SDC_DIR) ptu_func.sdc]
} else {
  source [file join [file dirname [info script]] ptu_func.sdc]
}

# SWITCHED RAIL OFF
# The clamp-enable register holds every clamp closed, so no path leaves the recompaction domain. Its flop has only QN, which is high while the clamps are closed.
set_case_analysis 1 [get_pins *clamp_open_q*/QN]

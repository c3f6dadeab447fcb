source [file join [file dirname [info script]] corners.tcl]

read_db $::env(FINAL_RESULTS)/ptu.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
exit

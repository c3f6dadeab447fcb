source [file join [file dirname [info script]] corners.tcl]

read_db $::env(FINAL_RESULTS)/ptu.odb
read_spef $::env(HANDOFF_SPEF)

# The reference pins of the port budgets are resolved here from the routed clock tree, so the
# written SDC needs none of the files that the project's SDC sources. The SPEF is read again because the SDC's
# loads come after it.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
read_spef $::env(HANDOFF_SPEF)
write_sdc -no_timestamp $::env(HANDOFF_OUT_SDC)
exit

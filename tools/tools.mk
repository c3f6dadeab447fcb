# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_JOB := tools/equiv.job
EQUIV_REFERENCE = $(SYNTH) ref --top ptu $(if $(MSHR_ENTRIES),-G MSHR_ENTRIES=$(MSHR_ENTRIES)) --remove-port scan_out --threads $(THREADS)

# PLACE AND ROUTE
# Without -exit, laypnr ends with status 0 after an error in the script, and make would go on.
PNR := laypnr -exit
# Procedures of the flow that use the router's own commands
LAYOUT_HOOKS := tools/layout_hooks.tcl

# SIMULATION
SIM := poppy

include tools/sim.mk

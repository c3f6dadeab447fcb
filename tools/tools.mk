# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_JOB := tools/equiv.job
EQUIV_REFERENCE = $(SYNTH) ref --top ptu $(if $(MSHR_ENTRIES),-G MSHR_ENTRIES=$(MSHR_ENTRIES)) --remove-port scan_out --threads $(THREADS)
# For a check's refusal: the verdict line of a run's log, the exit status of a difference found, and
# two edits of a job file (argument 1): a wall budget in seconds (argument 2), and the block's resets
# named, held for 16 cycles, without which a run that frees every register may end with no answer.
EQUIV_VERDICT = grep -m1 'Verdict'
EQUIV_DIFFERENCE := 1
equiv_job_budget = sed -i 's/^budget_wall_s:.*/budget_wall_s: $(2)/' $(1)
equiv_job_resets = printf 'reset: {rst_core_n: 0, rst_axi_n: 0}\nreset_cycles: 16\n' >> $(1)

# PLACE AND ROUTE
# Without -exit, laypnr ends with status 0 after an error in the script, and make would go on.
PNR := laypnr -exit
# Procedures of the flow that use the router's own commands
LAYOUT_HOOKS := tools/layout_hooks.tcl

# SIMULATION
SIM := poppy

include tools/sim.mk

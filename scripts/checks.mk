# OWN CHECKS

.PHONY: checks checks-negative scan-shift scan-shift-negative xcheck-reset xcheck-reset-negative \
  xcheck-rcoff xcheck-rcoff-negative power-window power-window-negative ir-maps ir-maps-negative \
  power-split power-split-negative cell-count cell-count-negative pin-table pin-table-negative

CHECKS_DIR ?= build/checks
CHECKS_PYTHON ?= $(PYTHON)
PLACE_RESULTS ?= build/place
SIGNOFF_DIR ?= build/signoff/ptu
# The own checks' benches; a release's patched copy may name another folder
TEST_BENCH_DIR ?= tests
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

checks: scan-shift chain-check xcheck-reset xcheck-reset-final xcheck-rcoff power-window power-split ir-maps slvt-final utilization-final clock-cells
checks-negative: scan-shift-negative xcheck-reset-negative xcheck-rcoff-negative power-window-negative \
  power-split-negative ir-maps-negative cell-count-negative pin-table-negative clock-cells-negative \
  chain-check-negative handoff-upf-negative

# CELL MODELS
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have the same function, so their
# models are renamed copies, kept in the build folder.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
MODEL_LIST := $(CHECKS_DIR)/models.f

$(MODEL_LIST): $(CELL_MODELS) tb/models/fakeram_256x128.v
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/cells
	@rm -f $@.new
	@for flavour in R L SL; do \
	  for model in $(CELL_MODELS); do \
	    copy=$(CHECKS_DIR)/cells/$$(basename $$model | sed "s/_RVT_/_$${flavour}_/"); \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$${flavour}/g" $$model > $$copy; \
	    realpath $$copy >> $@.new; \
	  done; \
	done
	@realpath tb/models/fakeram_256x128.v >> $@.new
	@mv $@.new $@

# SCAN SHIFT
SCAN_NETLIST ?= $(PLACE_RESULTS)/ptu_placed.v
SCAN_CHAINS ?= $(PLACE_RESULTS)/scan_chains.txt
scan_shift = $(CHECKS_PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --chains $(1) --files $(MODEL_LIST) \
  --bench $(TEST_BENCH_DIR)/ptu_scan_shift_tb.sv --simulator '$(SIM_COMMAND)' --work $(2)

scan-shift: $(PLACE_RESULTS)/placed.odb $(MODEL_LIST)
	$(call scan_shift,$(SCAN_CHAINS),$(CHECKS_DIR)/scan_shift) > $(CHECKS_DIR)/scan_shift.rpt \
	  || { cat $(CHECKS_DIR)/scan_shift.rpt; exit 1; }
	@tail -17 $(CHECKS_DIR)/scan_shift.rpt

# The chain list claims one flop more for chain 5, so its pattern arrives a cycle early and mismatches.
scan-shift-negative: $(PLACE_RESULTS)/placed.odb $(MODEL_LIST)
	awk '$$1 == "chain" && $$2 == 5 { $$6 += 1 } { print }' $(SCAN_CHAINS) > $(CHECKS_DIR)/scan_chains_bad.txt
	! $(call scan_shift,$(CHECKS_DIR)/scan_chains_bad.txt,$(CHECKS_DIR)/scan_shift_bad) > $(CHECKS_DIR)/scan_shift_bad.rpt
	grep -E '^chain 5: length [0-9]+ inverting [01], mismatch' $(CHECKS_DIR)/scan_shift_bad.rpt

# FOUR-STATE RESET
reset_x = $(CHECKS_PYTHON) scripts/reset_x.py $(1) --files $(MODEL_LIST) --bench $(TEST_BENCH_DIR)/ptu_reset_x_tb.sv \
  --simulator '$(SIM_COMMAND)' --work $(2)

xcheck-reset: $(SYNTH_DIR)/ptu.v $(MODEL_LIST)
	$(call reset_x,$(RTL_FILES),$(CHECKS_DIR)/reset_x_rtl)
	$(call reset_x,$(SYNTH_DIR)/ptu.v,$(CHECKS_DIR)/reset_x_synth)

# The routed netlist, scan and repair cells included, with scan_en held low
.PHONY: xcheck-reset-final
xcheck-reset-final: $(FINAL_RESULTS)/ptu.v $(MODEL_LIST)
	$(call reset_x,$(FINAL_RESULTS)/ptu.v,$(CHECKS_DIR)/reset_x_final)

# The cell that drives irq gets an unknown input, so irq stays unknown through every reset.
xcheck-reset-negative: $(SYNTH_DIR)/ptu.v $(MODEL_LIST)
	$(CHECKS_PYTHON) scripts/netlist.py tie $(SYNTH_DIR)/ptu.v $(CHECKS_DIR)/ptu_irq_unknown.v driver-of:irq A "1'bx"
	! $(call reset_x,$(CHECKS_DIR)/ptu_irq_unknown.v,$(CHECKS_DIR)/reset_x_bad) > $(CHECKS_DIR)/reset_x_bad.rpt
	grep -E '^cycle [0-9]+, power-up: irq is x' $(CHECKS_DIR)/reset_x_bad.rpt

# FOUR-STATE POWER-DOWN
# RAIL_OFF_STAGE=final (make signoff) takes sign-off's final netlist and DEF and fails without them;
# placed (the default, for CI, which runs no sign-off) takes the placed ones. Registers start from
# random values, so that every always-on flop is known before the rail goes down.
RAIL_OFF_STAGE ?= placed
ifeq ($(RAIL_OFF_STAGE),final)
RAIL_OFF_NETLIST ?= $(SIGNOFF_DIR)/layout/final.v
RAIL_OFF_DEF ?= $(SIGNOFF_DIR)/layout/final.def
RAIL_OFF_NEEDS := $(RAIL_OFF_NETLIST) $(RAIL_OFF_DEF)
else ifeq ($(RAIL_OFF_STAGE),placed)
RAIL_OFF_NETLIST ?= $(PLACE_RESULTS)/ptu_placed.v
RAIL_OFF_DEF ?= $(PLACE_RESULTS)/placed.def
RAIL_OFF_NEEDS := $(PLACE_RESULTS)/placed.odb
else
$(error RAIL_OFF_STAGE is '$(RAIL_OFF_STAGE)'; it takes final or placed)
endif
rail_off = $(CHECKS_PYTHON) scripts/rail_off.py $(RAIL_OFF_NETLIST) --def $(1) --files $(MODEL_LIST) \
  --bench rtl/ptu_pkg.sv $(BENCH_FILES) --top-bench $(TEST_BENCH_DIR)/ptu_rail_off_tb.sv \
  --simulator '$(SIM_COMMAND) $(SIM_RANDOM_START)' --work $(2)

xcheck-rcoff: $(RAIL_OFF_NEEDS) $(MODEL_LIST)
	$(call rail_off,$(RAIL_OFF_DEF),$(CHECKS_DIR)/rail_off) > $(CHECKS_DIR)/rail_off.rpt \
	  || { cat $(CHECKS_DIR)/rail_off.rpt; exit 1; }
	@cat $(CHECKS_DIR)/rail_off.rpt

# A layout that puts the rc_isolate synchronizer into the RC group, whose output then goes unknown with the rail.
xcheck-rcoff-negative: $(RAIL_OFF_NEEDS) $(MODEL_LIST)
	sed -E 's/^( *- RC )/\1u_ctrl.u_isolate_sync.stage2$$_SDFF_PP1_ /' $(RAIL_OFF_DEF) > $(CHECKS_DIR)/rail_off_bad.def
	! $(call rail_off,$(CHECKS_DIR)/rail_off_bad.def,$(CHECKS_DIR)/rail_off_bad) > $(CHECKS_DIR)/rail_off_bad.rpt
	grep -E '^cycle [0-9]+: always-on flop u_ctrl\.u_rc_ctrl\.' $(CHECKS_DIR)/rail_off_bad.rpt

# POWER WINDOW
# The workload run of sign-off's power check, its instance report and its layout.
WORKLOAD_LOG ?= $(SIGNOFF_DIR)/activity/run.log
POWER_INSTANCES ?= $(SIGNOFF_DIR)/power/instances.tsv
POWER_DEF ?= $(SIGNOFF_DIR)/layout/final.def
# The plan's estimates of each rail's peak, in mW
POWER_ESTIMATES := VDD=60 VDD_RC=16
power_window = $(CHECKS_PYTHON) scripts/power_window.py --log $(1) --instances $(2) --def $(3) \
  $(addprefix --estimate ,$(POWER_ESTIMATES))

power-window:
	$(call power_window,$(WORKLOAD_LOG),$(POWER_INSTANCES),$(POWER_DEF))

# A window in which the page write runs at 0.73 beats a cycle, and fewer than 3.5 hits a cycle leave.
power-window-negative:
	@mkdir -p $(CHECKS_DIR)
	! $(call power_window,tests/cases/peak_window_slow.txt,tests/cases/power_instances.tsv,tests/cases/power_groups_def.txt) \
	  > $(CHECKS_DIR)/power_window_bad.rpt
	grep -q '^FAIL: FIGURE peak_write_beats_per_cycle' $(CHECKS_DIR)/power_window_bad.rpt
	grep -q '^| VDD_RC | 2 |' $(CHECKS_DIR)/power_window_bad.rpt

# POWER SPLIT AND GRID BUDGET
# Each rail's window power by function and by place, with the resistance that the bumps may have
# to the cells at the specification's limit.
BUMPS ?= $(PLACE_RESULTS)/bumps.csv
power_split = $(CHECKS_PYTHON) scripts/power_split.py --instances $(1) --def $(2) --bumps $(3)

power-split:
	@mkdir -p $(CHECKS_DIR)
	$(call power_split,$(POWER_INSTANCES),$(POWER_DEF),$(BUMPS)) --ir $(IR_DIR) > $(CHECKS_DIR)/power_split.rpt \
	  || { cat $(CHECKS_DIR)/power_split.rpt; exit 1; }
	@cat $(CHECKS_DIR)/power_split.rpt

# A DEF that lacks one of the power report's instances.
power-split-negative:
	@mkdir -p $(CHECKS_DIR)
	! $(call power_split,tests/cases/power_instances.tsv,tests/cases/power_split_def.txt,\
	  tests/cases/power_split_bumps.csv) > $(CHECKS_DIR)/power_split_bad.rpt
	grep -q "^power split: the DEF lacks 1 of the power report's instances" $(CHECKS_DIR)/power_split_bad.rpt

# IR MAPS
IR_DIR ?= $(SIGNOFF_DIR)/ir
IR_MAP_DIR ?= $(CHECKS_DIR)/ir_maps
IR_RAILS := VDD=0.7 VDD_RC=0.7 VSS=0
ir_maps = $(CHECKS_PYTHON) scripts/ir_maps.py --ir $(1) $(addprefix --supply ,$(IR_RAILS)) --out $(2)

ir-maps:
	$(call ir_maps,$(IR_DIR),$(IR_MAP_DIR)) --def $(POWER_DEF)

# A folder without the VDD_RC voltages.
ir-maps-negative:
	@mkdir -p $(CHECKS_DIR)
	! $(call ir_maps,tests/cases/ir_no_vdd_rc,$(CHECKS_DIR)/ir_maps_bad) > $(CHECKS_DIR)/ir_maps_bad.rpt
	grep -q 'VDD_RC.voltage.csv' $(CHECKS_DIR)/ir_maps_bad.rpt

# FINAL LAYOUT
# The SLVT share of the routed netlist against the specification's 35%, and the utilization of the L
# with every cell that the tree, the repairs and the ECO added. Their refusals are check-slvt-negative
# and check-floorplan-negative.
FINAL_RESULTS ?= build/final
.PHONY: slvt-final utilization-final chain-check chain-check-negative
slvt-final: $(FINAL_RESULTS)/ptu.def
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/slvt_share.py --max-percent 35 $(FINAL_RESULTS)/ptu.def > $(CHECKS_DIR)/slvt_final.rpt \
	  || { cat $(CHECKS_DIR)/slvt_final.rpt; exit 1; }
	@cat $(CHECKS_DIR)/slvt_final.rpt

# The chains, floorplan and pins of the final layout, as the placed one is checked
chain-check: $(FINAL_RESULTS)/ptu.def
	@mkdir -p $(CHECKS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py $(FINAL_RESULTS)/ptu.def \
	  --floorplan $(PLACE_RESULTS)/floorplan.def --settings flow/settings.tcl > $(CHECKS_DIR)/chain_check.rpt \
	  || { cat $(CHECKS_DIR)/chain_check.rpt; exit 1; }
	@grep -E '^(scan|check_floorplan)' $(CHECKS_DIR)/chain_check.rpt

# A placed layout in which the first scan link found no longer reaches its flop's SI pin. It reads the
# placed DEF, so that CI runs it without building the final layout.
chain-check-negative: $(PLACE_RESULTS)/placed.odb
	@mkdir -p $(CHECKS_DIR)
	awk '!done && /^    - / && / SI \)/ { sub(/ \( [^()]+ SI \)/, ""); done = 1 } { print }' $(PLACE_RESULTS)/placed.def \
	  > $(CHECKS_DIR)/chain_cut.def
	! PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py $(CHECKS_DIR)/chain_cut.def \
	  --floorplan $(PLACE_RESULTS)/floorplan.def --settings flow/settings.tcl > $(CHECKS_DIR)/chain_cut.rpt
	grep -q 'forks or breaks' $(CHECKS_DIR)/chain_cut.rpt

utilization-final: $(FINAL_RESULTS)/ptu.def
	@mkdir -p $(CHECKS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/utilization.py $(FINAL_RESULTS)/ptu.def > $(CHECKS_DIR)/utilization_final.rpt \
	  || { cat $(CHECKS_DIR)/utilization_final.rpt; exit 1; }
	@cat $(CHECKS_DIR)/utilization_final.rpt

# CELLS BY UNIT
# The synthesized netlist by unit, against an older synthesis when CELL_COUNT_BEFORE names its netlist
CELL_COUNT_BEFORE ?=
cell-count: $(SYNTH_DIR)/ptu.v
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/cell_count.py $< $(if $(CELL_COUNT_BEFORE),--before $(CELL_COUNT_BEFORE)) > $(CHECKS_DIR)/cell_count.rpt \
	  || { cat $(CHECKS_DIR)/cell_count.rpt; exit 1; }
	@cat $(CHECKS_DIR)/cell_count.rpt

# A netlist whose synthesis results claim a cell more than it holds.
cell-count-negative:
	@mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/cell_count.py tests/cases/cell_count_bad/ptu.v > $(CHECKS_DIR)/cell_count_bad.rpt
	grep -q 'results.rpt: cells 3, the units add up to 2' $(CHECKS_DIR)/cell_count_bad.rpt

# PIN TABLE
# Regenerate the committed table after a change of pin placement; PIN_TABLE_RUN names the run.
PIN_TABLE_RUN ?= run eco-02 (commit ef10409)
PIN_TABLE_DEF ?= $(FINAL_RESULTS)/ptu.def
pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_DEF) --run '$(PIN_TABLE_RUN)' -o doc/pins.rst

# A DEF with a signal pin that has no place.
pin-table-negative:
	@mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/pin_table.py tests/cases/pins_unplaced_def.txt --run test -o $(CHECKS_DIR)/pins_bad.rst \
	  > $(CHECKS_DIR)/pins_bad.rpt
	grep -q 'read 1 of 2 signal pins' $(CHECKS_DIR)/pins_bad.rpt

# CLOCK CELLS
# No clock inverter of the kit in the routed netlist. The refusal reads a small netlist whose repair buffer
# is one.
.PHONY: clock-cells clock-cells-negative
clock-cells: $(FINAL_RESULTS)/ptu.v
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/clock_cells.py $(FINAL_RESULTS)/ptu.v > $(CHECKS_DIR)/clock_cells.rpt \
	  || { cat $(CHECKS_DIR)/clock_cells.rpt; exit 1; }
	@cat $(CHECKS_DIR)/clock_cells.rpt

clock-cells-negative:
	@mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/clock_cells.py tests/cases/clock_inverter.v > $(CHECKS_DIR)/clock_cells_bad.rpt
	grep -q '^FAIL: clock inverter rebuffer1 (CKINVDCx20_ASAP7_75t_L)' $(CHECKS_DIR)/clock_cells_bad.rpt

# BENCH AT 13 MSHR ENTRIES
# The run of the page locks' asking lanes, with the block and the bench at a size other than the RTL's
# default. The bench may not set the block's parameters, so tests/ptu_sized_tb.sv sets both from its
# own top parameter. The run passes only if its last BENCH line is BENCH PASS.
.PHONY: bench-mshr13
SIZED_ENTRIES := 13
SIZED_DIR ?= $(CHECKS_DIR)/bench_mshr$(SIZED_ENTRIES)

bench-mshr13: $(MODEL_LIST)
	@rm -rf $(SIZED_DIR) && mkdir -p $(SIZED_DIR)
	@printf '`timescale 1ns/1ps\n' > $(SIZED_DIR)/timescale.v
	@$(PYTHON) -c 'import json, sys; \
	  models, timescale, files = sys.argv[1:]; d = json.load(open("design.json")); \
	  lines = open(models).read().split() + d["files"] + [timescale] + d["bench"]["files"] + ["$(TEST_BENCH_DIR)/ptu_sized_tb.sv"]; \
	  open(files, "w").write("\n".join(lines) + "\n")' $(MODEL_LIST) $(SIZED_DIR)/timescale.v $(SIZED_DIR)/files.f
	$(subst {top},ptu_sized_tb,$(subst {files},$(SIZED_DIR)/files.f,$(SIM_COMMAND))) $(SIM_BUILD_LIMIT) $(SIM_EPOCH_START) \
	  $(SIM_TOP_PARAMETER) MSHR_ENTRIES=$(SIZED_ENTRIES) +test=unlock_asking > $(SIZED_DIR)/run.log 2>&1 < /dev/null || true
	@grep -E '^(SCENARIO|BENCH)' $(SIZED_DIR)/run.log | head -40
	@test "$$(grep '^BENCH ' $(SIZED_DIR)/run.log | tail -1)" = "BENCH PASS" \
	  || { echo "bench-mshr13: the run did not end in BENCH PASS, log in $(SIZED_DIR)/run.log"; exit 1; }

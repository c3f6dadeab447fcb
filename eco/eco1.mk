# RELEASE 1.1: FUNCTIONAL ECO ON THE DATABASE OF 1.0
# The patches in eco/eco1 apply to a copy of the sources in the build folder, and every later
# step reads that copy. 1.0's sources, scripts and database stay as they are.

ECO1_DIR ?= build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco1/tests.patch
ECO1_COPIED := design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/*.sv tests/*.svh)
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO1_SRC)/design.json

$(ECO1_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_COPIED) $(ECO1_PATCHES) | cmp -s - $@ || sha256sum $(ECO1_COPIED) $(ECO1_PATCHES) > $@

# The copy's design.json names the copied files, so that sign-off reads the patched RTL and bench.
$(ECO1_SRC)/design.json: $(ECO1_DIR)/sources.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO1_SRC) -i $$(realpath $$patch) || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["model"] = prefix + d["model"]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO1_SRC)

# SYNTHESIS OF THE PATCHED RTL
# 1.0's script and settings, on the copy.
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_SYNTH_INPUTS := $(filter-out $(RTL_FILES),$(SYNTH_INPUTS))

eco1-synth: $(ECO1_SYNTH)/ptu.v

$(ECO1_SYNTH)/inputs.sha256: $(ECO1_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO1_RTL_FILES) $(ECO1_SYNTH_INPUTS); echo '$(SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SYNTH)/ptu.v: $(ECO1_SYNTH)/inputs.sha256
	@echo "synthesis of the patched ptu, log in $(ECO1_SYNTH)/synth.log"
	@rm -rf $(ECO1_SYNTH)/hints
	@SYNTH_DIR=$(ECO1_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY='$(SS_LIBERTY)' \
	  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SLVT_CELLS='$(SYNTH_SLVT_CELLS)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  MSHR_ENTRIES=$(MSHR_ENTRIES) RTL_FILES='$(ECO1_RTL_FILES)' SYNTH_SDC=$(SYNTH_SDC) \
	  $(SYNTH_RUN) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }

# NETLIST DIFFERENCE AND PATCH
# The registers whose logic differs between the two syntheses, and the cells of their cones that
# 1.0's database lacks. The difference table goes into the run record.
ECO1_DIFF := $(ECO1_DIR)/diff
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_FINAL := $(ECO1_DIR)/final
ECO1_LIBERTY := $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))

.PHONY: eco1-patch eco1-layout eco1-gds

eco1-patch: $(ECO1_DIFF)/patch.tcl
eco1-layout: $(ECO1_FINAL)/ptu.def
eco1-gds: $(ECO1_FINAL)/ptu.gds

$(ECO1_DIFF)/patch.tcl: $(call route_inputs,scripts/eco_cones.py scripts/netlist.py $(SYNTH_DIR)/ptu.v $(ECO1_SYNTH)/ptu.v $(FINAL_RESULTS)/ptu.v)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py $(SYNTH_DIR)/ptu.v $(ECO1_SYNTH)/ptu.v --layout $(FINAL_RESULTS)/ptu.v \
	  --liberty $(ECO1_LIBERTY) --patch $@ --report $(ECO1_DIFF)/difference.rst > $(ECO1_DIFF)/eco_cones.log 2>&1 \
	  || { cat $(ECO1_DIFF)/eco_cones.log; exit 1; }
	@head -12 $(ECO1_DIFF)/difference.rst

# ECO ON THE DATABASE OF 1.0
# Patch, dead gates, placement and scan in one session, with a database after each step. The touched
# nets are then routed in a scratch design in which every other net is held as fixed shapes, since the
# router otherwise routes the neighbours of a touched net again. Where markers remain, the nets near
# them are routed too, in up to three rounds. Slew, load and setup are repaired before that routing,
# on estimated wires; the repair on extracted wires with the start cells held, 1.0's own finish stage
# and the GDS follow.
eco1_run = $(place_run) ROUTE_RESULTS=$(ECO1_LAYOUT) FINAL_RESULTS=$(ECO1_FINAL) ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW)
ECO1_HOLD := $(ECO1_LAYOUT)/hold

$(ECO1_LAYOUT)/eco1_4_scan.odb: $(call route_inputs,flow/eco1_change.tcl $(ROUTE_SCRIPTS) $(ECO1_DIFF)/patch.tcl \
    $(FINAL_RESULTS)/ptu.odb $(PLACE_RESULTS)/scan_chains.txt $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	@mkdir -p $(ECO1_LAYOUT)
	$(eco1_run) ECO_START=$(FINAL_RESULTS)/ptu.odb ECO_PATCH=$(ECO1_DIFF)/patch.tcl ECO_CHAINS_IN=$(PLACE_RESULTS)/scan_chains.txt \
	  $(PNR) flow/eco1_change.tcl > $(ECO1_LAYOUT)/change.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/change.log; exit 1)
	@grep -E "^(start|patch|new flop|dead gates|placement|scan|routing|saved)" $(ECO1_LAYOUT)/change.log

# Rounds of held routing. Arguments: the DEF, the options that choose the nets, the work folder. Each
# round routes the chosen nets and, after the first, those near the markers of the rounds before.
define held_routing
	rm -rf $(3) && mkdir -p $(3)
	reports=""; for round in 1 2 3; do \
	  $(PYTHON) scripts/eco_hold_wires.py $(1) $(2) --held $(3)/held_$$round.def --routed-list $(3)/routed_$$round.txt \
	    $$(test -n "$$reports" && echo --margin 0.3 --release-near $$reports) || exit 1; \
	  $(eco1_run) HOLD_DEF=$(3)/held_$$round.def HOLD_DRC=$(3)/drc_$$round.rpt \
	    HOLD_ROUTED=$(3)/routed_$$round.def $(PNR) flow/eco1_hold_route.tcl > $(3)/route_$$round.log 2>&1 \
	    || { tail -20 $(3)/route_$$round.log; exit 1; }; \
	  markers=$$(grep -c '^violation type' $(3)/drc_$$round.rpt); \
	  echo "held routing, round $$round: $$(grep -c . $(3)/routed_$$round.txt) nets routed, $$markers markers"; \
	  if [ $$markers -eq 0 ]; then \
	    cp $(3)/routed_$$round.def $(3)/routed.def; cp $(3)/routed_$$round.txt $(3)/routed.txt; break; \
	  fi; \
	  reports="$$reports $(3)/drc_$$round.rpt"; \
	done; test -f $(3)/routed.def || { echo "held routing leaves markers after three rounds"; exit 1; }
endef
HELD_SCRIPTS := scripts/eco_hold_wires.py flow/eco1_hold_route.tcl flow/eco1_import.tcl flow/eco1_wire_import.tcl

# Slew, load and setup repaired on estimated wires before routing, so that the repair's buffers
# go into the held rounds with the ECO's own nets.
$(ECO1_LAYOUT)/eco1_5_repaired.odb: $(call route_inputs,flow/eco1_prerepair.tcl $(ROUTE_SCRIPTS) $(ECO1_LAYOUT)/eco1_4_scan.odb $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	$(eco1_run) $(PNR) flow/eco1_prerepair.tcl > $(ECO1_LAYOUT)/prerepair.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/prerepair.log; exit 1)
	@grep -E "^(held|worst slack|tns|repair|routing|RC region)" $(ECO1_LAYOUT)/prerepair.log

$(ECO1_LAYOUT)/eco1_6_routed.odb: $(call route_inputs,$(HELD_SCRIPTS) $(ROUTE_SCRIPTS) $(ECO1_LAYOUT)/eco1_5_repaired.odb) $(PLACE_SETTINGS)
	$(call held_routing,$(ECO1_LAYOUT)/eco1_5_repaired.def,--route $(ECO1_LAYOUT)/eco1_5_touched.txt,$(ECO1_LAYOUT)/hold)
	$(eco1_run) ECO_IMPORT_DB=$(ECO1_LAYOUT)/eco1_5_repaired.odb ECO_IMPORT_DEF=$(ECO1_LAYOUT)/hold/routed.def \
	  ECO_IMPORT_NETS=$(ECO1_LAYOUT)/hold/routed.txt ECO_IMPORT_OUT=$@ $(PNR) flow/eco1_import.tcl > $(ECO1_LAYOUT)/import.log 2>&1 \
	  || (tail -20 $(ECO1_LAYOUT)/import.log; exit 1)
	@grep -E "^(routing|wiring faults)" $(ECO1_LAYOUT)/import.log

# Repair on the extracted wires, with 1.0's cells and nets held; the nets that it changes are
# routed again held.
$(ECO1_LAYOUT)/eco1_7_fixed.odb: $(call route_inputs,flow/eco1_fix.tcl flow/eco1_sizing.tcl $(ROUTE_SCRIPTS) $(ECO1_LAYOUT)/eco1_6_routed.odb $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	$(eco1_run) ECO_FREE_NETS=$(ECO1_LAYOUT)/hold/routed.txt $(PNR) flow/eco1_fix.tcl > $(ECO1_LAYOUT)/fix.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/fix.log; exit 1)
	@grep -E "^(held|worst slack|tns|sizing|hold|repair|routing|RC region)" $(ECO1_LAYOUT)/fix.log

$(ECO1_LAYOUT)/eco1_8_routed.odb: $(call route_inputs,$(HELD_SCRIPTS) $(ROUTE_SCRIPTS) $(ECO1_LAYOUT)/eco1_7_fixed.odb) $(PLACE_SETTINGS)
	$(call held_routing,$(ECO1_LAYOUT)/eco1_7_fixed.def,--route $(ECO1_LAYOUT)/eco1_7_touched.txt,$(ECO1_LAYOUT)/hold_fixed)
	$(eco1_run) ECO_IMPORT_DB=$(ECO1_LAYOUT)/eco1_7_fixed.odb ECO_IMPORT_DEF=$(ECO1_LAYOUT)/hold_fixed/routed.def \
	  ECO_IMPORT_NETS=$(ECO1_LAYOUT)/hold_fixed/routed.txt ECO_IMPORT_OUT=$@ $(PNR) flow/eco1_import.tcl > $(ECO1_LAYOUT)/import_fixed.log 2>&1 \
	  || (tail -20 $(ECO1_LAYOUT)/import_fixed.log; exit 1)
	@grep -E "^(routing|wiring faults)" $(ECO1_LAYOUT)/import_fixed.log

$(ECO1_LAYOUT)/eco.odb: $(call route_inputs,flow/eco1_repair.tcl $(ROUTE_SCRIPTS) $(ECO1_LAYOUT)/eco1_8_routed.odb $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	$(eco1_run) ECO_FREE_NETS="$(ECO1_LAYOUT)/hold/routed.txt $(ECO1_LAYOUT)/hold_fixed/routed.txt" $(PNR) flow/eco1_repair.tcl > $(ECO1_LAYOUT)/repair.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/repair.log; exit 1)
	@grep -E "^(held|worst slack|tns|RC supply|router markers)" $(ECO1_LAYOUT)/repair.log | tail -8

$(ECO1_FINAL)/ptu.def: $(call route_inputs,flow/finish.tcl $(ROUTE_SCRIPTS) $(ECO1_LAYOUT)/eco.odb) $(PLACE_SETTINGS)
	@mkdir -p $(ECO1_FINAL)
	$(eco1_run) $(PNR) flow/finish.tcl > $(ECO1_LAYOUT)/finish.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/finish.log; exit 1)
	@grep -E "^(RC supply|wiring faults)|DRT-" $(ECO1_LAYOUT)/finish.log | tail -5

$(ECO1_FINAL)/ptu.gds: $(call route_inputs,scripts/merge_gds.py $(ECO1_FINAL)/ptu.def)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(ECO1_FINAL)/ptu.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --cells $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '^fakeram' > $(ECO1_LAYOUT)/gds.log 2>&1 || (cat $(ECO1_LAYOUT)/gds.log; exit 1)
	@cat $(ECO1_LAYOUT)/gds.log

# RELEASE 1.3 AS A METAL-ONLY TRIAL ON THE SPARES OF 1.2
# The change of release 1.3 is synthesized in the spare cells' types and mapped onto the spares of a
# scratch copy of 1.2's final database. Nothing here is a release, and nothing of 1.0, 1.1 or 1.2 is
# built by these rules: their results are read as they stand, through digests.

TRIAL13_DIR ?= build/trial13
TRIAL13_BASE ?= build/eco2/final
TRIAL13_SPARES ?= build/eco2/layout/spares.txt
TRIAL13_SRC := $(TRIAL13_DIR)/src
TRIAL13_PATCHES := $(ECO1_PATCHES) eco/eco3/rtl.patch
TRIAL13_RTL_FILES := $(addprefix $(TRIAL13_SRC)/,$(RTL_FILES))

TRIAL13_DIGESTS := $(TRIAL13_DIR)/digests
trial13_inputs = $(foreach file,$(1),$(TRIAL13_DIGESTS)/$(file).sha256)

$(TRIAL13_DIGESTS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@test -f $* || { echo "$* is missing"; exit 1; }
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: trial13-sources trial13-synth trial13-patch

trial13-sources: $(TRIAL13_SRC)/design.json

$(TRIAL13_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_COPIED) $(TRIAL13_PATCHES) | cmp -s - $@ || sha256sum $(ECO1_COPIED) $(TRIAL13_PATCHES) > $@

# 1.0's sources with 1.1's patches and then 1.3's, as make builds 1.1's copy
$(TRIAL13_SRC)/design.json: $(TRIAL13_DIR)/sources.sha256
	rm -rf $(TRIAL13_SRC)
	mkdir -p $(TRIAL13_SRC)
	cp --parents $(ECO1_COPIED) $(TRIAL13_SRC)
	for patch in $(TRIAL13_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(TRIAL13_SRC) -i $$(realpath $$patch) || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["model"] = prefix + d["model"]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(TRIAL13_SRC)

# SYNTHESIS IN THE SPARE CELLS' TYPES
# 1.0's script and settings, with the choice of cells cut down to the spares' gates, the flop that the
# spare scan flop twins, and the ties. With these cells synthesis gates the clocks of a few registers
# outside the change otherwise than 1.1's synthesis does (lane_accepted loses its gates), and the
# netlist difference refuses such registers. 1.1's RTL is therefore synthesized in the same cells as
# well, and the difference is taken between the two.
TRIAL13_SYNTH := $(TRIAL13_DIR)/synth
TRIAL13_BASE_SRC := $(TRIAL13_DIR)/src11
TRIAL13_BASE_SYNTH := $(TRIAL13_DIR)/synth11
TRIAL13_CELLS := $(foreach cell,INVx2 NAND2xp5 NOR2xp33 BUFx4f,$(cell)_ASAP7_75t_L $(cell)_ASAP7_75t_SL) \
  AND2x2_ASAP7_75t_L AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L XNOR2xp5_ASAP7_75t_L \
  DFFHQNx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L

trial13-synth: $(TRIAL13_SYNTH)/ptu.v $(TRIAL13_BASE_SYNTH)/ptu.v

$(TRIAL13_BASE_SRC)/stamp: $(TRIAL13_DIR)/sources.sha256
	rm -rf $(TRIAL13_BASE_SRC)
	mkdir -p $(TRIAL13_BASE_SRC)
	cp --parents $(RTL_FILES) $(TRIAL13_BASE_SRC)
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(TRIAL13_BASE_SRC) -i $$(realpath eco/eco1/rtl.patch)
	touch $@

# Arguments: the synthesis folder and its RTL files. The stamp changes only with an input's content.
define trial13_synthesis
$(1)/inputs.sha256: $(2) $(ECO1_SYNTH_INPUTS) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(ECO1_SYNTH_INPUTS); echo '$(SYNTH_SETTINGS) CELLS=$(TRIAL13_CELLS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/ptu.v: $(1)/inputs.sha256
	@echo "synthesis in the spare cells' types, log in $(1)/synth.log"
	@rm -rf $(1)/hints
	@SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY='$(SS_LIBERTY)' \
	  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SLVT_CELLS='$(SYNTH_SLVT_CELLS)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_ONLY_CELLS='$(TRIAL13_CELLS)' MSHR_ENTRIES=$(MSHR_ENTRIES) RTL_FILES='$(2)' SYNTH_SDC=$(SYNTH_SDC) \
	  $(SYNTH_RUN) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef
$(eval $(call trial13_synthesis,$(TRIAL13_SYNTH),$(TRIAL13_RTL_FILES)))
$(eval $(call trial13_synthesis,$(TRIAL13_BASE_SYNTH),$(addprefix $(TRIAL13_BASE_SRC)/,$(RTL_FILES))))
$(addprefix $(TRIAL13_SRC)/,$(RTL_FILES)): $(TRIAL13_SRC)/design.json
$(addprefix $(TRIAL13_BASE_SRC)/,$(RTL_FILES)): $(TRIAL13_BASE_SRC)/stamp

# NETLIST DIFFERENCE AND PATCH
# Between the two syntheses in spare cell types, with the nets of 1.2's final netlist at the cone's edge.
TRIAL13_DIFF := $(TRIAL13_DIR)/diff

trial13-patch: $(TRIAL13_DIFF)/patch.tcl

$(TRIAL13_DIFF)/patch.tcl: $(TRIAL13_SYNTH)/ptu.v $(TRIAL13_BASE_SYNTH)/ptu.v \
    $(call trial13_inputs,scripts/eco_cones.py scripts/netlist.py $(TRIAL13_BASE)/ptu.v)
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(TRIAL13_BASE_SYNTH)/ptu.v $(TRIAL13_SYNTH)/ptu.v --layout $(TRIAL13_BASE)/ptu.v \
	  --prefix trial13 --liberty $(ECO1_LIBERTY) --patch $@ --report $(TRIAL13_DIFF)/difference.rst \
	  > $(TRIAL13_DIFF)/eco_cones.log 2>&1 || { cat $(TRIAL13_DIFF)/eco_cones.log; exit 1; }
	@head -14 $(TRIAL13_DIFF)/difference.rst

# THE PATCH THAT THE LAYOUT TAKES
# The hand patch (eco/eco3/hand_patch.tcl), 73 gates, from run trial13-03 on; runs trial13-01 and -02
# took the netlist difference's 140 (TRIAL13_PATCH=$(TRIAL13_DIFF)/patch.tcl). Either is proved
# against 1.3's RTL as the logic that it makes of 1.2's final netlist (trial13-equiv).
TRIAL13_PATCH ?= eco/eco3/hand_patch.tcl

# MAPPING ONTO THE SPARES OF 1.2
# On a copy of 1.2's final database: each patch cell takes a free spare of its type within reach,
# the new flops take spare flops on ungated clk_core leaves and join clk_core chains, and no cell is
# created, removed or moved. The chains of 1.2 are 1.1's, since the spare flops stay outside them.
# TRIAL13_SLVT names patch cells that take an SLVT spare.
TRIAL13_LAYOUT := $(TRIAL13_DIR)/layout
TRIAL13_FINAL := $(TRIAL13_DIR)/final
TRIAL13_CHAINS ?= $(ECO1_LAYOUT)/scan_chains.txt
TRIAL13_SLVT ?=
trial13_run = $(place_run) ROUTE_RESULTS=$(TRIAL13_LAYOUT) FINAL_RESULTS=$(TRIAL13_FINAL) ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW)

.PHONY: trial13-map trial13-route trial13-timing trial13-frozen trial13-frozen-negative

trial13-map: $(TRIAL13_LAYOUT)/trial13_2_scan.odb
trial13-route: $(TRIAL13_LAYOUT)/trial13_3_routed.odb

$(TRIAL13_LAYOUT)/slvt.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TRIAL13_SLVT)' | cmp -s - $@ || echo '$(TRIAL13_SLVT)' > $@

$(TRIAL13_LAYOUT)/trial13_2_scan.odb: $(filter $(TRIAL13_DIFF)/%,$(TRIAL13_PATCH)) $(call trial13_inputs,$(TRIAL13_PATCH)) $(TRIAL13_LAYOUT)/slvt.txt \
    $(call trial13_inputs,flow/trial13_map.tcl $(ROUTE_SCRIPTS) $(TRIAL13_BASE)/ptu.odb $(TRIAL13_SPARES) $(TRIAL13_CHAINS) $(PLACE_CONSTRAINTS))
	@mkdir -p $(@D)
	$(trial13_run) TRIAL_START=$(TRIAL13_BASE)/ptu.odb TRIAL_PATCH=$(TRIAL13_PATCH) TRIAL_SPARES=$(TRIAL13_SPARES) \
	  TRIAL_CHAINS_IN=$(TRIAL13_CHAINS) TRIAL_SLVT='$(TRIAL13_SLVT)' $(PNR) flow/trial13_map.tcl > $(TRIAL13_LAYOUT)/map.log 2>&1 \
	  || (tail -20 $(TRIAL13_LAYOUT)/map.log; exit 1)
	@grep -E "^(start|spares|patch|mapping|connection|scan|cells|reach|routing|saved)" $(TRIAL13_LAYOUT)/map.log

# ROUTING
# 1.1's held rounds did not close here: the router stopped after its first pass with 2,927 markers,
# every other net being fixed (run trial13-02), as it did for the spares' own nets. The trial's nets
# are therefore routed on the routed database as the insertion routed its own; the frozen check
# below shows that only metal and vias changed.
$(TRIAL13_LAYOUT)/trial13_3_routed.odb: $(TRIAL13_LAYOUT)/trial13_2_scan.odb $(call trial13_inputs,flow/trial13_route.tcl $(ROUTE_SCRIPTS))
	$(trial13_run) $(PNR) flow/trial13_route.tcl > $(TRIAL13_LAYOUT)/route.log 2>&1 || (tail -20 $(TRIAL13_LAYOUT)/route.log; exit 1)
	@grep -E "^routing" $(TRIAL13_LAYOUT)/route.log

# TIMING
# Each mode in a session of its own, both corners on extracted wires. The first also writes the
# wire length of every changed net.
TRIAL13_TIMING := $(TRIAL13_DIR)/timing
TRIAL13_MODES := func func_rcoff shift

$(TRIAL13_TIMING)/%.rpt: $(TRIAL13_LAYOUT)/trial13_3_routed.odb $(call trial13_inputs,flow/trial13_timing.tcl $(ROUTE_SCRIPTS) $(PLACE_CONSTRAINTS))
	@mkdir -p $(@D)
	$(trial13_run) TRIAL_DB=$< TRIAL_MODE=$* TRIAL_REPORT=$@ TRIAL_SPARES_USED=$(TRIAL13_LAYOUT)/trial13_spares_used.txt \
	  $(if $(filter func,$*),TRIAL_TOUCHED=$(TRIAL13_LAYOUT)/trial13_touched.txt TRIAL_WIRES=$(TRIAL13_TIMING)/wires.txt) \
	  $(PNR) flow/trial13_timing.tcl > $(TRIAL13_TIMING)/$*.log 2>&1 || (tail -20 $(TRIAL13_TIMING)/$*.log; exit 1)
	@grep "^worst slack" $(TRIAL13_TIMING)/$*.log

trial13-timing: $(foreach mode,$(TRIAL13_MODES),$(TRIAL13_TIMING)/$(mode).rpt)
	@cat $^ | grep -v '^#'

# FROZEN CHECK
# Only metal and vias from M1 to M7 may differ from 1.2's final DEF. The refusal moves one spare by
# a site in a copy of the trial's DEF, and the check must fail it on the base layers.
$(TRIAL13_FINAL)/ptu.def: $(TRIAL13_LAYOUT)/trial13_3_routed.odb
	@mkdir -p $(@D)
	$(trial13_run) TRIAL_DB=$< TRIAL_DEF=$@ $(PNR) flow/trial13_timing.tcl > $(TRIAL13_LAYOUT)/def.log 2>&1 \
	  || (tail -20 $(TRIAL13_LAYOUT)/def.log; exit 1)

trial13-frozen: $(TRIAL13_FINAL)/ptu.def
	signoff run signoff/ptu_trial13.toml --only frozen --out build/signoff/trial13-frozen

trial13-frozen-negative: $(TRIAL13_FINAL)/ptu.def
	@mkdir -p $(TRIAL13_DIR)/checks
	awk '/^ *- spare_c[0-9]+_nand2_1 .* (PLACED|FIXED) / && !done { $$(NF-4) += 54; done = 1 } { print }' $< > $(TRIAL13_DIR)/checks/moved_spare.def
	! cmp -s $< $(TRIAL13_DIR)/checks/moved_spare.def
	! signoff run signoff/ptu_trial13.toml --only frozen -D trial_def=$(TRIAL13_DIR)/checks/moved_spare.def \
	  --out build/signoff/trial13-frozen-negative
	python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["frozen"]["items"]; \
	  sys.exit(0 if any(i["name"] == "base_layers" and i["status"] == "fail" for i in items) else "base_layers did not fail")' \
	  build/signoff/trial13-frozen-negative/report.json

# EQUIVALENCE OF THE PATCH
# 1.3's RTL against the logic that the patch makes of 1.2's final netlist (scripts/patch_netlist.py).
# The checker is guided by the stages of 1.3's own synthesis in the full cell set, as make equiv is by
# 1.0's: with 1.1's stages it was still searching after 11 minutes, and with none after 30.
TRIAL13_FULL_SYNTH := $(TRIAL13_DIR)/synth13
TRIAL13_EQUIV := $(TRIAL13_DIR)/equiv

.PHONY: trial13-equiv trial13-equiv-negative

$(TRIAL13_FULL_SYNTH)/inputs.sha256: $(TRIAL13_RTL_FILES) $(ECO1_SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TRIAL13_RTL_FILES) $(ECO1_SYNTH_INPUTS); echo '$(SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TRIAL13_FULL_SYNTH)/ptu.v: $(TRIAL13_FULL_SYNTH)/inputs.sha256
	@echo "synthesis of 1.3 for the equivalence check's guide, log in $(@D)/synth.log"
	@rm -rf $(@D)/hints
	@SYNTH_DIR=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY='$(SS_LIBERTY)' \
	  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SLVT_CELLS='$(SYNTH_SLVT_CELLS)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  MSHR_ENTRIES=$(MSHR_ENTRIES) RTL_FILES='$(TRIAL13_RTL_FILES)' SYNTH_SDC=$(SYNTH_SDC) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(TRIAL13_DIR)/patched/ptu.v: $(filter $(TRIAL13_DIFF)/%,$(TRIAL13_PATCH)) \
    $(call trial13_inputs,$(TRIAL13_PATCH) scripts/patch_netlist.py scripts/netlist.py $(TRIAL13_BASE)/ptu.v)
	@mkdir -p $(@D)
	python3 scripts/patch_netlist.py $(TRIAL13_BASE)/ptu.v $(TRIAL13_PATCH) $@

# Arguments: the netlist and the folder of the run
define trial13_equiv_inputs
	rm -rf $(2)
	mkdir -p $(2)/in
	$(EQUIV_REFERENCE) $(addprefix --lib ,$(SS_LIBERTY)) -o $(2)/in/ref.v $(TRIAL13_RTL_FILES) > $(2)/reference.log 2>&1
	python3 scripts/equiv_netlist.py --drop-output scan_out $(1) $(2)/in/net.v
	cp -r $(TRIAL13_FULL_SYNTH)/hints $(2)/in/hints
	sed -e 's|@LIBERTY@|"$(subst $(space),"$(comma) ",$(SS_LIBERTY))"|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(2)/job.yaml
endef

trial13-equiv: $(TRIAL13_DIR)/patched/ptu.v $(TRIAL13_FULL_SYNTH)/ptu.v
	$(call trial13_equiv_inputs,$<,$(TRIAL13_EQUIV)/patched)
	cd $$(realpath $(TRIAL13_EQUIV)/patched) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@$(EQUIV_VERDICT) $(TRIAL13_EQUIV)/patched/run.log

# The patch with read_error's AND2 reading write_lost_q in place of read_lost_q must not pass the same
# job (with 10 minutes in place of 60). That job frees every register, and with no reset named it finds
# no relation and ends without an answer (exit 2); named, the resets let it find the difference (exit 1).
trial13-equiv-negative: $(TRIAL13_DIR)/patched/ptu.v $(TRIAL13_FULL_SYNTH)/ptu.v
	sed 's/hp_rerr (.A(_005770_), .B(hp_rlq_n)/hp_rerr (.A(_005770_), .B(hp_wlq_n)/' $< > $(TRIAL13_DIR)/patched/ptu_bad.v
	! cmp -s $< $(TRIAL13_DIR)/patched/ptu_bad.v
	$(call trial13_equiv_inputs,$(TRIAL13_DIR)/patched/ptu_bad.v,$(TRIAL13_EQUIV)/bad)
	$(call equiv_job_budget,$(TRIAL13_EQUIV)/bad/job.yaml,600)
	cd $$(realpath $(TRIAL13_EQUIV)/bad) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@$(EQUIV_VERDICT) $(TRIAL13_EQUIV)/bad/run.log
	test "$$(cat $(TRIAL13_EQUIV)/bad/status)" != 0
	$(call trial13_equiv_inputs,$(TRIAL13_DIR)/patched/ptu_bad.v,$(TRIAL13_EQUIV)/bad_reset)
	$(call equiv_job_resets,$(TRIAL13_EQUIV)/bad_reset/job.yaml)
	cd $$(realpath $(TRIAL13_EQUIV)/bad_reset) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@$(EQUIV_VERDICT) $(TRIAL13_EQUIV)/bad_reset/run.log
	test "$$(cat $(TRIAL13_EQUIV)/bad_reset/status)" = $(EQUIV_DIFFERENCE)

# The routed trial's own netlist, with the taken spare flops under their registers' names, against
# 1.3's RTL: this covers the mapping and the taps on other nets of a buffer tree as well.
$(TRIAL13_DIR)/final/ptu.v: $(TRIAL13_LAYOUT)/trial13_3_routed.odb
	@mkdir -p $(@D)
	$(trial13_run) TRIAL_DB=$< TRIAL_NETLIST=$@ $(PNR) flow/trial13_timing.tcl > $(TRIAL13_LAYOUT)/netlist.log 2>&1 \
	  || (tail -20 $(TRIAL13_LAYOUT)/netlist.log; exit 1)

$(TRIAL13_DIR)/final/ptu_registers.v: $(TRIAL13_DIR)/final/ptu.v scripts/spare_register_names.py
	python3 scripts/spare_register_names.py $< $(TRIAL13_LAYOUT)/trial13_spares_used.txt $@

.PHONY: trial13-equiv-layout
trial13-equiv-layout: $(TRIAL13_DIR)/final/ptu_registers.v $(TRIAL13_FULL_SYNTH)/ptu.v
	$(call trial13_equiv_inputs,$<,$(TRIAL13_EQUIV)/layout)
	cd $$(realpath $(TRIAL13_EQUIV)/layout) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@$(EQUIV_VERDICT) $(TRIAL13_EQUIV)/layout/run.log

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: synth equiv equiv-synth check-slvt-negative FORCE

THREADS := 4
# One interpreter for every script, pictures and checks alike: Debian's, where its matplotlib goes
PYTHON ?= /usr/bin/python3
# Empty keeps the RTL's own value; a number overrides it for a size trial
MSHR_ENTRIES ?=

empty :=
space := $(empty) $(empty)
comma := ,

# KIT
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBERTY := $(strip $(foreach flavour,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib)

# SOURCES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json gives no RTL files)
endif

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_SDC := constraints/ptu_func.sdc
SYNTH_SLVT_CELLS ?= *
SYNTH_EFFORT ?= high
SYNTH_INPUTS := $(RTL_FILES) $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl tools/synth.tcl
SYNTH_SETTINGS := MSHR_ENTRIES=$(MSHR_ENTRIES) SDC=$(SYNTH_SDC) GATE=$(SYNTH_CLOCK_GATE) SLVT=$(SYNTH_SLVT_CELLS) EFFORT=$(SYNTH_EFFORT) LIBERTY=$(SS_LIBERTY)

synth: $(SYNTH_DIR)/ptu.v $(SYNTH_DIR)/vt_share.rpt

# The stamp is rewritten only when an input's content or a setting changes, so a touched file rebuilds nothing
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo '$(SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/ptu.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of ptu$(if $(MSHR_ENTRIES), with MSHR_ENTRIES=$(MSHR_ENTRIES)), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/hints
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY='$(SS_LIBERTY)' \
	  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SLVT_CELLS='$(SYNTH_SLVT_CELLS)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  MSHR_ENTRIES=$(MSHR_ENTRIES) RTL_FILES='$(RTL_FILES)' SYNTH_SDC=$(SYNTH_SDC) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true

# SLVT is held to 20% at synthesis, which leaves repair after placement room under the 35% limit
$(SYNTH_DIR)/vt_share.rpt: $(SYNTH_DIR)/ptu.v scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py --max-percent 20 $< > $@ || { cat $@; exit 1; }
	@cat $@

# The share check must refuse a netlist that is mostly SLVT
check-slvt-negative:
	! $(PYTHON) scripts/slvt_share.py --max-percent 35 tests/cases/slvt_heavy.v

# PLACEMENT AND MODELS
PLACE_SDC ?= $(SYNTH_SDC)
-include flow/flow.mk
-include model/model.mk

# EQUIVALENCE
# equiv proves the placed scan netlist, the last before routing; equiv-synth proves the synthesized one alone
EQUIV_DIR ?= build/equiv
PLACED_NETLIST ?= $(PLACE_RESULTS)/ptu_placed.v

define run_equiv
	rm -rf $(2)
	mkdir -p $(2)/in
	$(EQUIV_REFERENCE) $(addprefix --lib ,$(SS_LIBERTY)) -o $(2)/in/ref.v $(RTL_FILES) > $(2)/reference.log 2>&1
	$(PYTHON) scripts/equiv_netlist.py --drop-output scan_out $(1) $(2)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(2)/in/hints
	sed -e 's|@LIBERTY@|"$(subst $(space),"$(comma) ",$(SS_LIBERTY))"|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml
endef

equiv: $(PLACE_RESULTS)/placed.odb $(SYNTH_DIR)/ptu.v
	$(call run_equiv,$(PLACED_NETLIST),$(EQUIV_DIR)/placed)

equiv-synth: $(SYNTH_DIR)/ptu.v
	$(call run_equiv,$(SYNTH_DIR)/ptu.v,$(EQUIV_DIR)/synth)

# CI
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF, OUTSIDE CI
# Rebuilds every result to GDS, runs the sign-off command and then the own checks; fails if either fails.
.PHONY: signoff deps
# The pictures and own checks need matplotlib: Debian's package, as CI installs it, imported by the
# interpreter that make names, whatever python3 the PATH finds first.
deps:
	$(PYTHON) -c 'import matplotlib' 2>/dev/null || apt-get install -y -qq python3-matplotlib
	$(PYTHON) -c 'import matplotlib'

# The scan shift runs on the routed netlist, whose chains are those stitched at placement. The hand-off
# views come before the sign-off command, which compares them with the committed ones. The IR maps,
# the integration trial on the new views, the crossing window and the ECO stage's refusal of a late port
# register come after it. SIGNOFF_FLAGS=--record writes runs/signoff.csv; SIGNOFF_JOBS sets the cores of
# the sign-off run.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

signoff: deps layout-final
	status=0; \
	  $(MAKE) handoff-views || status=1; \
	  signoff run signoff/ptu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) -k checks checks-negative handoff-ir integration-trial integration-trial-negative \
	    SCAN_NETLIST=$(FINAL_RESULTS)/ptu.v RAIL_OFF_STAGE=final TRIAL_VIEWS=$(HANDOFF_DIR) || status=1; \
	  $(MAKE) -k crossing-skew crossing-skew-negative eco-negative || status=1; \
	  exit $$status

-include scripts/checks.mk
-include flow/handoff.mk
-include flow/crossing.mk
-include scripts/mutants.mk

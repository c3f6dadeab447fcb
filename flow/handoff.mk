# HAND-OFF VIEWS
# Everything that the chip's owner takes, written from the final database in FINAL_RESULTS. The LEF
# and the timing models are also kept under views/, and sign-off compares the two ([[rebuilt]]).

HANDOFF_DIR ?= build/handoff
BUMPS ?= $(PLACE_RESULTS)/bumps.csv
HANDOFF_MODES := func func_rcoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC_MODES := func func_rcoff shift
HANDOFF_RAILS := VDD VDD_RC VSS
corner_SS := slow
corner_TT := typical
corner_FF := fast

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ptu_$(mode)_$(corner).lib))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ptu_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DIR)/ptu_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/ptu.gds $(HANDOFF_DIR)/ptu.lef $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
  $(HANDOFF_DIR)/ptu.v $(HANDOFF_DIR)/ptu_phys.v $(HANDOFF_DIR)/ptu.upf
HANDOFF_IR := $(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_DIR)/ir_$(rail).png $(HANDOFF_DIR)/$(rail).voltage.csv)
MODEL_SDC_DIR := $(HANDOFF_DIR)/model_sdc
MODEL_SDCS := $(patsubst constraints/%,$(MODEL_SDC_DIR)/%,$(wildcard constraints/*.sdc))

# The final database's DEF is written last, with the .odb beside it, and stands for both.
FINAL_DATABASE := $(FINAL_RESULTS)/ptu.def
handoff_run = PLATFORM_DIR=$(PLATFORM_DIR) FINAL_RESULTS=$(FINAL_RESULTS) ROUTE_RESULTS=$(HANDOFF_DIR) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)
HANDOFF_SCRIPTS := flow/corners.tcl flow/settings.tcl $(LAYOUT_HOOKS)

.PHONY: handoff handoff-views handoff-ir
handoff: handoff-views handoff-ir
handoff-views: $(HANDOFF_VIEWS)
handoff-ir: $(HANDOFF_IR)

# GDS
# The kit has no layout for the SRAM, so fakeram_256x128 stays a black box, and nothing else may.
$(HANDOFF_DIR)/ptu.gds: $(FINAL_RESULTS)/ptu.gds scripts/gds_black_boxes.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_black_boxes.py $< --allow '^fakeram_256x128$$'
	cp $< $@

# LEF
$(HANDOFF_DIR)/ptu.lef: $(FINAL_DATABASE) $(BUMPS) flow/handoff_lef.tcl flow/settings.tcl
	@mkdir -p $(@D)
	FINAL_RESULTS=$(FINAL_RESULTS) BUMPS=$(BUMPS) HANDOFF_LEF=$@ $(PNR) -threads 1 flow/handoff_lef.tcl \
	  > $(HANDOFF_DIR)/lef.log 2>&1 || (tail -20 $(HANDOFF_DIR)/lef.log; exit 1)
	@tail -1 $(HANDOFF_DIR)/lef.log

# PARASITICS
# One extraction a corner. ASAP7 has one set of rules, so the three files agree but for rounding.
$(HANDOFF_DIR)/ptu_%.spef: $(FINAL_DATABASE) flow/handoff_spef.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(handoff_run) TIMING_CORNER=$(corner_$*) HANDOFF_SPEF=$@ $(PNR) flow/handoff_spef.tcl \
	  > $(HANDOFF_DIR)/spef_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/spef_$*.log; exit 1)

# TIMING MODELS
# One session a corner, because with several corners loaded the fast model gets the slow delays. The
# constraints leave out set_driving_cell, which the model would count into every arc from a clock.
$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

define handoff_model
$(HANDOFF_DIR)/ptu_$(1)_$(2).lib: $(HANDOFF_DIR)/ptu_$(2).spef $(MODEL_SDCS) flow/handoff_model.tcl $(HANDOFF_SCRIPTS)
	$$(handoff_run) TIMING_CORNER=$(corner_$(2)) PTU_SDC_DIR=$(MODEL_SDC_DIR) HANDOFF_SDC=$(MODEL_SDC_DIR)/ptu_$(1).sdc \
	  HANDOFF_SPEF=$$< HANDOFF_LIBERTY=$$@ $$(PNR) flow/handoff_model.tcl > $(HANDOFF_DIR)/model_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/model_$(1)_$(2).log; exit 1)
	@grep '^mean register arrival' $(HANDOFF_DIR)/model_$(1)_$(2).log | sed 's/^/$(1) $(2), /'
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# CONSTRAINTS
# Each mode's SDC as the block is timed, with the reference pins of its port budgets resolved on the
# slow corner's tree.
$(HANDOFF_DIR)/ptu_%.sdc: $(HANDOFF_DIR)/ptu_SS.spef constraints/ptu_%.sdc $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	$(handoff_run) TIMING_CORNER=slow HANDOFF_MODE_SDC=constraints/ptu_$*.sdc HANDOFF_SPEF=$< HANDOFF_OUT_SDC=$@ \
	  $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1)

# NETLISTS AND POWER INTENT
$(HANDOFF_DIR)/ptu.v: $(FINAL_DATABASE)
	@mkdir -p $(@D)
	cp $(FINAL_RESULTS)/ptu.v $@

$(HANDOFF_DIR)/ptu_phys.v: $(FINAL_DATABASE) flow/handoff_netlist.tcl
	@mkdir -p $(@D)
	FINAL_RESULTS=$(FINAL_RESULTS) HANDOFF_NETLIST=$@ $(PNR) -threads 1 flow/handoff_netlist.tcl \
	  > $(HANDOFF_DIR)/netlist.log 2>&1 || (tail -20 $(HANDOFF_DIR)/netlist.log; exit 1)

# upf/ptu.upf names the engine's module instance and the clamp register, and neither is left in the
# flat netlist. The hand-off copy lists the RC domain's cells one by one, the cells that the layout
# added to the RC group included, and isolates on the net that reaches the clamps' pin B. Both
# netlists must hold every name in it, and the physical one must put exactly those cells on VDD_RC.
upf_check = $(PYTHON) scripts/handoff_upf.py check $(1) $(2) --rtl upf/ptu.upf

$(HANDOFF_DIR)/ptu.upf: upf/ptu.upf $(FINAL_DATABASE) $(HANDOFF_DIR)/ptu.v $(HANDOFF_DIR)/ptu_phys.v \
    scripts/handoff_upf.py scripts/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_upf.py write upf/ptu.upf $(FINAL_RESULTS)/ptu.v --def $(FINAL_DATABASE) -o $@.new
	$(call upf_check,$@.new,$(HANDOFF_DIR)/ptu.v)
	$(call upf_check,$@.new,$(HANDOFF_DIR)/ptu_phys.v)
	mv $@.new $@

# The UPF of the synthesized netlist with one element renamed, and with test_mode, a net that the
# clamps do not read, as the isolation signal; and a netlist with a line that is not Verilog. The
# check must refuse all three.
UPF_BAD_DIR = $(CHECKS_DIR)/handoff_upf
.PHONY: handoff-upf-negative
handoff-upf-negative: $(SYNTH_DIR)/ptu.v upf/ptu.upf scripts/handoff_upf.py scripts/netlist.py
	@mkdir -p $(UPF_BAD_DIR)
	$(PYTHON) scripts/handoff_upf.py write upf/ptu.upf $(SYNTH_DIR)/ptu.v -o $(UPF_BAD_DIR)/synth.upf
	sed '0,/^  u_ctrl\.u_rc_engine\./s//  u_ctrl.u_rc_engine.renamed_/' $(UPF_BAD_DIR)/synth.upf > $(UPF_BAD_DIR)/renamed.upf
	sed 's/-isolation_signal [^ ]*/-isolation_signal test_mode/' $(UPF_BAD_DIR)/synth.upf > $(UPF_BAD_DIR)/wrong_net.upf
	sed '$$ i\  not verilog (' $(SYNTH_DIR)/ptu.v > $(UPF_BAD_DIR)/garbled.v
	! $(call upf_check,$(UPF_BAD_DIR)/renamed.upf,$(SYNTH_DIR)/ptu.v) > $(UPF_BAD_DIR)/renamed.rpt
	grep '^FAIL: element u_ctrl\.u_rc_engine\.renamed_[^ ]* of PD_RC is not an instance' $(UPF_BAD_DIR)/renamed.rpt
	grep -E '^FAIL: PD_RC lists [0-9]+ cells named u_ctrl\.u_rc_engine\.\*' $(UPF_BAD_DIR)/renamed.rpt
	! $(call upf_check,$(UPF_BAD_DIR)/wrong_net.upf,$(SYNTH_DIR)/ptu.v) > $(UPF_BAD_DIR)/wrong_net.rpt
	grep "^FAIL: isolation signal test_mode is not the clamps' enable" $(UPF_BAD_DIR)/wrong_net.rpt
	! $(call upf_check,$(UPF_BAD_DIR)/synth.upf,$(UPF_BAD_DIR)/garbled.v) > $(UPF_BAD_DIR)/garbled.rpt
	grep '^FAIL: .*garbled.v: unread text: not verilog' $(UPF_BAD_DIR)/garbled.rpt

# IR MAPS
# From the voltage files of the last sign-off run, which writes them after the views above.
$(HANDOFF_IR) &: $(foreach rail,$(HANDOFF_RAILS),$(IR_DIR)/$(rail).voltage.csv) scripts/ir_maps.py
	@mkdir -p $(HANDOFF_DIR)
	$(call ir_maps,$(IR_DIR),$(HANDOFF_DIR)) --def $(FINAL_DATABASE) --prefix ir_
	cp $(foreach rail,$(HANDOFF_RAILS),$(IR_DIR)/$(rail).voltage.csv) $(HANDOFF_DIR)

# INTEGRATION TRIAL
# The chip owner's first look at the block. Its LEF is placed in a chip die with a stand-in for the
# compression engine in its notch, and its ports are timed through each timing model against the
# specification's budgets. The trial reads the committed views unless TRIAL_VIEWS names another folder.
TRIAL_VIEWS ?= views
TRIAL_DIR ?= build/trial
TRIAL_LIMITS := signoff/ptu.limits.toml
# The notch of the specification's outline, in the block's coordinates (um)
TRIAL_NOTCH := 167.292 111.510 334.584 223.020
TRIAL_VIEWER ?= openroad -threads 1 -exit
trial_driver = $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib*))
# Inputs that the block does not read, which therefore have no arc in the models
TRIAL_UNREAD = $(shell $(PYTHON) -c 'import tomllib; allow = tomllib.load(open("signoff/ptu.toml", "rb")).get("allow", []); \
  print(" ".join(name for entry in allow if entry["what"] == "unread_input" for name in entry["names"]))')
TRIAL_REPORT := ^(chip|outline|pins|clk_|ports|[a-z_*]+ +(input|output)|func|FAIL|integration)
trial_run = TRIAL_TECH_LEF=$(TRIAL_DIR)/tech.lef TRIAL_NOTCH='$(TRIAL_NOTCH)' TRIAL_LIMITS=$(TRIAL_LIMITS) \
  TRIAL_UNREAD='$(TRIAL_UNREAD)'

.PHONY: integration-trial integration-trial-negative

# The kit's technology LEF has its OVERLAP layer commented out. A copy with the layer lets the
# block's outline be read. Without it the reader drops the L and warns (ODB-0176).
$(TRIAL_DIR)/tech.lef: $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	@mkdir -p $(@D)
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' -e 's/^#END OVERLAP/END OVERLAP/' $< > $@
	grep -q '^  TYPE OVERLAP ;' $@

# Arguments: the LEF, the folder of the models, the work folder and the report lines to show. The
# outline and the pins are checked once, then the ports through each model.
define integration_trial
	$(trial_run) TRIAL_LEF=$(1) TRIAL_WORK=$(3)/outline $(TRIAL_VIEWER) scripts/integration_trial.tcl \
	  > $(3)/outline.rpt 2>&1 || status=1; \
	echo "== outline and pins"; grep -E '$(4)' $(3)/outline.rpt; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(trial_run) TRIAL_LEF=$(1) TRIAL_WORK=$(3)/$(mode)_$(corner) TRIAL_MODE=$(mode) \
	    TRIAL_LIBERTY=$(2)/ptu_$(mode)_$(corner).lib TRIAL_DRIVER_LIBERTY=$(call trial_driver,$(corner)) \
	    $(TRIAL_VIEWER) scripts/integration_trial.tcl > $(3)/$(mode)_$(corner).rpt 2>&1 || status=1; \
	  echo "== $(mode) $(corner)"; grep -E '$(4)' $(3)/$(mode)_$(corner).rpt;))
endef

integration-trial: $(TRIAL_DIR)/tech.lef
	@mkdir -p $(TRIAL_DIR)/good
	@status=0; $(call integration_trial,$(TRIAL_VIEWS)/ptu.lef,$(TRIAL_VIEWS),$(TRIAL_DIR)/good,$(TRIAL_REPORT)) exit $$status

# A LEF whose M5 obstruction covers the notch, and a slow model in which dram_mr_valid leaves 200 ps
# late at SS. Both must fail the trial.
integration-trial-negative: $(TRIAL_DIR)/tech.lef
	@rm -rf $(TRIAL_DIR)/bad && mkdir -p $(TRIAL_DIR)/bad/views
	sed '/^    LAYER M5 ;$$/{n;s/^      .*/      RECT 0.000 0.000 334.584 223.020 ;/}' $(TRIAL_VIEWS)/ptu.lef > $(TRIAL_DIR)/bad/views/ptu.lef
	cp $(TRIAL_VIEWS)/ptu_*.lib $(TRIAL_DIR)/bad/views
	$(PYTHON) scripts/liberty_slow_pin.py $(TRIAL_VIEWS)/ptu_func_SS.lib dram_mr_valid 200 $(TRIAL_DIR)/bad/views/ptu_func_SS.lib
	@status=0; $(call integration_trial,$(TRIAL_DIR)/bad/views/ptu.lef,$(TRIAL_DIR)/bad/views,$(TRIAL_DIR)/bad,^integration) \
	  test $$status -ne 0
	grep '^FAIL: obstruction on M5 reaches into the stand-in' $(TRIAL_DIR)/bad/outline.rpt
	grep '^FAIL: func: dram_mr_valid misses its setup budget' $(TRIAL_DIR)/bad/func_SS.rpt

# CLOCK TREE, ROUTING AND FINAL DATABASE
# The same digest scheme as placement: a stage runs again only when an input's content changes.

ROUTE_RESULTS ?= build/route
FINAL_RESULTS ?= build/final
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Overflowing gcell edges that global routing may leave to the detailed router
ROUTE_MAX_OVERFLOW ?= 0

ROUTE_DIGESTS := $(ROUTE_RESULTS)/digests
route_inputs = $(foreach file,$(1),$(ROUTE_DIGESTS)/$(file).sha256)
route_run = $(place_run) ROUTE_RESULTS=$(ROUTE_RESULTS) FINAL_RESULTS=$(FINAL_RESULTS) ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW)
ROUTE_SCRIPTS := flow/corners.tcl flow/settings.tcl flow/rc_domain.tcl $(LAYOUT_HOOKS)

.PHONY: cts route finish gds eco eco-negative clock-report layout-final final-picture final-overview

cts: $(ROUTE_RESULTS)/cts.odb
route: $(ROUTE_RESULTS)/routed.odb
finish: $(FINAL_RESULTS)/ptu.def
gds: $(FINAL_RESULTS)/ptu.gds
eco: $(ROUTE_RESULTS)/eco.odb
clock-report: $(ROUTE_RESULTS)/clock_slow.rpt $(ROUTE_RESULTS)/clock_fast.rpt $(ROUTE_RESULTS)/clock_typical.rpt
layout-final: gds clock-report final-picture
final-picture: $(FINAL_RESULTS)/ptu.png final-overview

$(ROUTE_DIGESTS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# CLOCK TREE
$(ROUTE_RESULTS)/cts.odb: $(call route_inputs,flow/cts.tcl flow/clock_common.tcl $(ROUTE_SCRIPTS) $(PLACE_RESULTS)/placed.odb $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	@mkdir -p $(ROUTE_RESULTS)
	$(route_run) $(PNR) flow/cts.tcl > $(ROUTE_RESULTS)/cts.log 2>&1 || (tail -20 $(ROUTE_RESULTS)/cts.log; exit 1)
	@cat $(ROUTE_RESULTS)/sram_clocks.rpt
	@grep -E "^(worst slack|tns|RC supply|port register clocks)" $(ROUTE_RESULTS)/cts.log

# GLOBAL AND DETAILED ROUTE
$(ROUTE_RESULTS)/routed.odb: $(call route_inputs,flow/route.tcl $(ROUTE_SCRIPTS) $(ROUTE_RESULTS)/cts.odb $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	$(route_run) $(PNR) flow/route.tcl > $(ROUTE_RESULTS)/route.log 2>&1 || (tail -20 $(ROUTE_RESULTS)/route.log; exit 1)
	@grep -E "^(worst slack|tns|RC supply)|overflow" $(ROUTE_RESULTS)/route.log | tail -12

# FILL AND FINAL DATABASE
$(FINAL_RESULTS)/ptu.def: $(call route_inputs,flow/finish.tcl $(ROUTE_SCRIPTS) $(ROUTE_RESULTS)/eco.odb) $(PLACE_SETTINGS)
	@mkdir -p $(FINAL_RESULTS)
	$(route_run) $(PNR) flow/finish.tcl > $(ROUTE_RESULTS)/finish.log 2>&1 || (tail -20 $(ROUTE_RESULTS)/finish.log; exit 1)
	@grep -E "^(RC supply|design-rule violations)|DRT-" $(ROUTE_RESULTS)/finish.log | tail -5

# GDS
# The SRAMs have no layout in the kit and stay black boxes.
$(FINAL_RESULTS)/ptu.gds: $(call route_inputs,scripts/merge_gds.py $(FINAL_RESULTS)/ptu.def)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(FINAL_RESULTS)/ptu.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --cells $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '^fakeram' > $(ROUTE_RESULTS)/gds.log 2>&1 || (cat $(ROUTE_RESULTS)/gds.log; exit 1)
	@cat $(ROUTE_RESULTS)/gds.log

# CLOCK REPORT
# One session a corner, as sign-off times them; the typical one is for the clock slew limit.
$(ROUTE_RESULTS)/clock_%.rpt: $(call route_inputs,scripts/clock_report.tcl flow/clock_common.tcl $(ROUTE_SCRIPTS) $(FINAL_RESULTS)/ptu.def) $(PLACE_SETTINGS)
	$(route_run) TIMING_CORNER=$* CLOCK_REPORT=$@ $(PNR) scripts/clock_report.tcl > $(ROUTE_RESULTS)/clock_$*.log 2>&1 || (tail -20 $(ROUTE_RESULTS)/clock_$*.log; exit 1)
	@cat $@

# ECO
# A scripted change on the routed database for the last violations. It always runs, and the
# final database is made from its result.
$(ROUTE_RESULTS)/eco.odb: $(call route_inputs,flow/eco.tcl $(ROUTE_SCRIPTS) $(ROUTE_RESULTS)/routed.odb $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	$(route_run) $(PNR) flow/eco.tcl > $(ROUTE_RESULTS)/eco.log 2>&1 || (tail -20 $(ROUTE_RESULTS)/eco.log; exit 1)
	@grep -E "^(worst slack|tns|RC supply)" $(ROUTE_RESULTS)/eco.log | tail -6

# The ECO stage must stop on a port register that one lift cannot bring inside the window: here four
# buffers in front of one port register's clock pin on a copy of the routed database.
ECO_NEGATIVE := $(ROUTE_RESULTS)/eco-negative
eco-negative: $(ROUTE_RESULTS)/routed.odb
	@rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE)
	$(route_run) ROUTE_RESULTS=$(ECO_NEGATIVE) LATE_SOURCE_DB=$(ROUTE_RESULTS)/routed.odb LATE_BUFFERS=4 \
	  $(PNR) scripts/late_port_branch.tcl > $(ECO_NEGATIVE)/late.log 2>&1 || { tail -20 $(ECO_NEGATIVE)/late.log; exit 1; }
	@grep '^late branch' $(ECO_NEGATIVE)/late.log
	@if $(route_run) ROUTE_RESULTS=$(ECO_NEGATIVE) $(PNR) flow/eco.tcl > $(ECO_NEGATIVE)/eco.log 2>&1; then \
	  echo "the ECO stage passed a port register far outside the window"; exit 1; fi
	@grep -E '^port register window' $(ECO_NEGATIVE)/eco.log
	@grep -q 'port registers of clk_core stay more than' $(ECO_NEGATIVE)/eco.log || \
	  { echo "the ECO stage failed for another reason:"; tail -5 $(ECO_NEGATIVE)/eco.log; exit 1; }
	@echo "the ECO stage refused the late branch, as it should"

# PICTURE OF THE FINAL LAYOUT
$(FINAL_RESULTS)/ptu.png: $(call route_inputs,flow/picture.tcl $(FINAL_RESULTS)/ptu.def)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_RESULTS)/ptu.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/picture.tcl > $(ROUTE_RESULTS)/picture.log 2>&1 || (tail -20 $(ROUTE_RESULTS)/picture.log; exit 1)

# PICTURES FOR THE INTEGRATOR
# The macros, the RC region, the notch and the clock tree, and the M9 straps with the bump sites,
# with the interfaces named. FINAL_RUN goes into the titles.
FINAL_RUN ?= commit $(shell git rev-parse --short HEAD)
FINAL_PICTURES := $(FINAL_RESULTS)/ptu_overview.png $(FINAL_RESULTS)/ptu_supplies.png
bump_setting = $(shell awk '$$2 == "$(1)" { print $$3 }' flow/settings.tcl)
final-overview: $(FINAL_PICTURES)

$(FINAL_PICTURES) &: $(call route_inputs,flow/picture_final.tcl scripts/picture_labels.py $(FINAL_RESULTS)/ptu.def) \
    $(PLACE_RESULTS)/bumps.csv
	@mkdir -p $(ROUTE_RESULTS)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_RESULTS)/ptu.def PICTURE_LABELS=$(ROUTE_RESULTS)/picture_labels.txt \
	  PICTURE_OVERVIEW=$(ROUTE_RESULTS)/overview_raw.png PICTURE_SUPPLIES=$(ROUTE_RESULTS)/supplies_raw.png \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture_final.tcl > $(ROUTE_RESULTS)/picture_final.log 2>&1 \
	  || (tail -20 $(ROUTE_RESULTS)/picture_final.log; exit 1)
	$(PYTHON) scripts/picture_labels.py --image $(ROUTE_RESULTS)/overview_raw.png --labels $(ROUTE_RESULTS)/picture_labels.txt \
	  --title "ptu, final database ($(FINAL_RUN)): macros, RC region, notch and clock tree" --out $(FINAL_RESULTS)/ptu_overview.png
	$(PYTHON) scripts/picture_labels.py --image $(ROUTE_RESULTS)/supplies_raw.png --labels $(ROUTE_RESULTS)/picture_labels.txt \
	  --bumps $(PLACE_RESULTS)/bumps.csv --pitch $(call bump_setting,bump_pitch) --offset $(call bump_setting,bump_offset) \
	  --pad $(call bump_setting,bump_pad) \
	  --title "ptu, final database ($(FINAL_RUN)): M9 supply straps and bump sites" --out $(FINAL_RESULTS)/ptu_supplies.png

# LAYOUT STAGES
# Each stage runs again only when the content of one of its inputs changes: a stage depends on
# digests of its inputs, and a digest file is rewritten only when its file's content differs.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACE_NETLIST ?= build/synth/ptu.v
PLACE_SDC ?= constraints/ptu_func.sdc
PLACE_RESULTS ?= build/place
LAYOUT_VIEWER ?= openroad -threads 4 -exit
PYTHON ?= /usr/bin/python3

PLACE_DIGESTS := $(PLACE_RESULTS)/digests
place_inputs = $(foreach file,$(1),$(PLACE_DIGESTS)/$(file).sha256)
place_run = PLATFORM_DIR=$(PLATFORM_DIR) PLACE_NETLIST=$(PLACE_NETLIST) PLACE_SDC=$(PLACE_SDC) \
  PLACE_RESULTS=$(PLACE_RESULTS) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

PLACE_SCRIPTS := flow/common.tcl flow/settings.tcl $(LAYOUT_HOOKS)
PLACE_CONSTRAINTS = $(sort $(PLACE_SDC) $(wildcard $(dir $(PLACE_SDC))*.sdc))
PLACE_SETTINGS := $(PLACE_RESULTS)/settings.txt

.PHONY: floorplan pdn place place-report place-picture check-floorplan check-floorplan-negative layout-place FORCE

floorplan: $(PLACE_RESULTS)/floorplan.odb
pdn: $(PLACE_RESULTS)/pdn.odb
place: $(PLACE_RESULTS)/placed.odb
place-report: $(PLACE_RESULTS)/place_timing.rpt
place-picture: $(PLACE_RESULTS)/placed.png
layout-place: place-report place-picture check-floorplan

$(PLACE_DIGESTS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

$(PLACE_SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@echo "$(PLATFORM_DIR) $(PLACE_NETLIST) $(PLACE_SDC)" | cmp -s - $@ || echo "$(PLATFORM_DIR) $(PLACE_NETLIST) $(PLACE_SDC)" > $@

# FLOORPLAN
$(PLACE_RESULTS)/floorplan.odb: $(call place_inputs,flow/floorplan.tcl views/ptu.lef $(PLACE_SCRIPTS) $(PLACE_NETLIST)) $(PLACE_SETTINGS)
	$(place_run) $(PNR) flow/floorplan.tcl > $(PLACE_RESULTS)/floorplan.log 2>&1 || (tail -20 $(PLACE_RESULTS)/floorplan.log; exit 1)
	@grep -E "^(scan flops|clock gates|cells|die|RC region|middle band|pins)" $(PLACE_RESULTS)/floorplan.log

# POWER GRID
$(PLACE_RESULTS)/pdn.odb: $(call place_inputs,flow/pdn.tcl flow/pdn_rc_vdd.tcl flow/rc_domain.tcl $(PLACE_SCRIPTS) $(PLACE_RESULTS)/floorplan.odb) $(PLACE_SETTINGS)
	$(place_run) $(PNR) flow/pdn.tcl > $(PLACE_RESULTS)/pdn.log 2>&1 || (tail -20 $(PLACE_RESULTS)/pdn.log; exit 1)
	@grep -E "^(RC supply|VSS bridges|bump)" $(PLACE_RESULTS)/pdn.log

# SCAN AND PLACEMENT
$(PLACE_RESULTS)/placed.odb: $(call place_inputs,flow/place.tcl flow/rc_domain.tcl $(PLACE_SCRIPTS) $(PLACE_RESULTS)/pdn.odb $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	$(place_run) $(PNR) flow/place.tcl > $(PLACE_RESULTS)/place.log 2>&1 || (tail -20 $(PLACE_RESULTS)/place.log; exit 1)
	@grep -E "^(scan|RC supply)" $(PLACE_RESULTS)/place.log

$(PLACE_RESULTS)/place_timing.rpt: $(call place_inputs,flow/place_report.tcl $(PLACE_SCRIPTS) $(PLACE_RESULTS)/placed.odb $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	$(place_run) $(PNR) flow/place_report.tcl > $(PLACE_RESULTS)/place_report.log 2>&1 || (tail -20 $(PLACE_RESULTS)/place_report.log; exit 1)
	@head -3 $@

# PICTURE
$(PLACE_RESULTS)/placed.png: $(call place_inputs,flow/picture.tcl $(PLACE_RESULTS)/placed.def)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACE_RESULTS)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/picture.tcl > $(PLACE_RESULTS)/picture.log 2>&1 || (tail -20 $(PLACE_RESULTS)/picture.log; exit 1)

# CHECKS
check-floorplan: $(PLACE_RESULTS)/placed.odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py $(PLACE_RESULTS)/placed.def \
	  --floorplan $(PLACE_RESULTS)/floorplan.def --settings flow/settings.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/utilization.py $(PLACE_RESULTS)/placed.def
	@grep -v '^#' signoff/ptu.sources.toml | cmp -s - $(PLACE_RESULTS)/power_sources.toml \
	  || { echo "signoff/ptu.sources.toml differs from $(PLACE_RESULTS)/power_sources.toml"; exit 1; }

# The check must refuse a copy of the placed design with the N ways turned to S, and one with a macro
# moved 12 nm off the M4 tracks.
check-floorplan-negative: $(PLACE_RESULTS)/placed.odb
	sed -E '/u_macro fakeram_256x128 /s/\) N ;/) S ;/' $(PLACE_RESULTS)/placed.def > $(PLACE_RESULTS)/placed_bad.def
	! PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py $(PLACE_RESULTS)/placed_bad.def \
	  --floorplan $(PLACE_RESULTS)/floorplan.def --settings flow/settings.tcl
	awk '/u_way0.u_macro fakeram_256x128 / && !done { $$(NF-3) += 12; done = 1 } { print }' $(PLACE_RESULTS)/placed.def \
	  > $(PLACE_RESULTS)/placed_off_track.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py $(PLACE_RESULTS)/placed_off_track.def \
	  --floorplan $(PLACE_RESULTS)/floorplan.def --settings flow/settings.tcl | grep -q 'pins between the M4 tracks'
-include flow/route.mk

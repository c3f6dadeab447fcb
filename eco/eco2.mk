# RELEASE 1.2: SPARE CELLS ON THE DATABASE OF 1.1
# 1.1's sources, synthesis and database stay as they are; the spares are a stage on its final
# database, saved after each step. Fill goes out, clusters and their tie cells are placed in free
# stretches of row with every start cell locked, the tie nets and the clock leaves that the spare
# flops join are routed on the routed database, slew and load are checked on them, and 1.0's finish
# stage and GDS follow.

ECO2_DIR ?= build/eco2
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_FINAL := $(ECO2_DIR)/final
eco2_run = $(place_run) ROUTE_RESULTS=$(ECO2_LAYOUT) FINAL_RESULTS=$(ECO2_FINAL) ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW)

.PHONY: eco2-spares eco2-layout eco2-gds

eco2-spares: $(ECO2_LAYOUT)/eco2_3_connected.odb
eco2-layout: $(ECO2_FINAL)/ptu.def
eco2-gds: $(ECO2_FINAL)/ptu.gds

# The worst hold endpoints, whose leaves the spare flops avoid, are read at the fast corner alone.
$(ECO2_LAYOUT)/eco2_3_connected.odb: $(call route_inputs,flow/eco2_spares.tcl flow/clock_common.tcl scripts/spare_windows.py \
    scripts/eco_hold_wires.py $(ROUTE_SCRIPTS) $(ECO1_FINAL)/ptu.def $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	@mkdir -p $(ECO2_LAYOUT)
	$(eco2_run) TIMING_CORNER=fast ECO_START=$(ECO1_FINAL)/ptu.odb ECO_START_DEF=$(ECO1_FINAL)/ptu.def \
	  $(PNR) flow/eco2_spares.tcl > $(ECO2_LAYOUT)/spares.log 2>&1 \
	  || (tail -20 $(ECO2_LAYOUT)/spares.log; exit 1)
	@grep -E "^(start|registers|dense|plan|clusters|placement|leaves|routing|saved)" $(ECO2_LAYOUT)/spares.log

# The tie nets and the leaves' new branches are routed on the routed database itself, the router
# moving a neighbour only where a new wire cannot pass otherwise (flow/eco2_route.tcl says why 1.1's
# held routing does not serve here). The nets whose wires differ from 1.1's final DEF are listed
# by kind, for the run record and against sign-off's goal.
$(ECO2_LAYOUT)/eco2_4_routed.odb: $(call route_inputs,flow/eco2_route.tcl scripts/rerouted_nets.py $(ROUTE_SCRIPTS) \
    $(ECO2_LAYOUT)/eco2_3_connected.odb) $(PLACE_SETTINGS)
	$(eco2_run) $(PNR) flow/eco2_route.tcl > $(ECO2_LAYOUT)/route.log 2>&1 || (tail -20 $(ECO2_LAYOUT)/route.log; exit 1)
	@grep -E "^routing" $(ECO2_LAYOUT)/route.log
	$(PYTHON) scripts/rerouted_nets.py $(ECO1_FINAL)/ptu.def $(ECO2_LAYOUT)/eco2_4_routed.def --touched $(ECO2_LAYOUT)/eco2_touched.txt \
	  --spares $(ECO2_LAYOUT)/spares.txt -o $(ECO2_LAYOUT)/rerouted.txt

$(ECO2_LAYOUT)/eco.odb: $(call route_inputs,flow/eco2_check.tcl $(ROUTE_SCRIPTS) $(ECO2_LAYOUT)/eco2_4_routed.odb $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	$(eco2_run) $(PNR) flow/eco2_check.tcl > $(ECO2_LAYOUT)/check.log 2>&1 || (tail -20 $(ECO2_LAYOUT)/check.log; exit 1)
	@grep -E "^(slew|load|worst slack|tns|touched|saved)" $(ECO2_LAYOUT)/check.log

$(ECO2_FINAL)/ptu.def: $(call route_inputs,flow/finish.tcl $(ROUTE_SCRIPTS) $(ECO2_LAYOUT)/eco.odb) $(PLACE_SETTINGS)
	@mkdir -p $(ECO2_FINAL)
	$(eco2_run) $(PNR) flow/finish.tcl > $(ECO2_LAYOUT)/finish.log 2>&1 || (tail -20 $(ECO2_LAYOUT)/finish.log; exit 1)
	@grep -E "^(RC supply|wiring faults)|DRT-" $(ECO2_LAYOUT)/finish.log | tail -5

$(ECO2_FINAL)/ptu.gds: $(call route_inputs,scripts/merge_gds.py $(ECO2_FINAL)/ptu.def)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(ECO2_FINAL)/ptu.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --cells $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '^fakeram' > $(ECO2_LAYOUT)/gds.log 2>&1 || (cat $(ECO2_LAYOUT)/gds.log; exit 1)
	@cat $(ECO2_LAYOUT)/gds.log

# PICTURE OF THE SPARES
# The clusters by kind over the registers and macros; ECO2_RUN goes into the title.
ECO2_RUN ?= commit $(shell git rev-parse --short HEAD)
.PHONY: eco2-picture
eco2-picture: $(ECO2_FINAL)/ptu_spares.png

$(ECO2_FINAL)/ptu_spares.png: $(call route_inputs,scripts/spare_picture.py $(ECO2_FINAL)/ptu.def $(ECO2_LAYOUT)/spares.txt \
    $(ECO2_LAYOUT)/clusters.txt)
	$(PYTHON) scripts/spare_picture.py $(ECO2_FINAL)/ptu.def --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --spares $(ECO2_LAYOUT)/spares.txt --clusters $(ECO2_LAYOUT)/clusters.txt \
	  --title "ptu release 1.2, spare clusters ($(ECO2_RUN))" -o $@

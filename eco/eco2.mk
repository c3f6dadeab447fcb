# RELEASE 1.2: SPARE CELLS ON THE DATABASE OF 1.1
# 1.1's sources, synthesis and database stay as they are; the spares are a stage on its final
# database, saved after each step. Fill goes out, clusters and their tie cells are placed in free
# sites with every start cell locked, the tie nets and the clock leaves that the spare flops join
# are routed held (every other net stays as fixed shapes), slew and load are checked on them, and
# 1.0's finish stage and GDS follow.

ECO2_DIR ?= build/eco2
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_FINAL := $(ECO2_DIR)/final
eco2_run = $(place_run) ROUTE_RESULTS=$(ECO2_LAYOUT) FINAL_RESULTS=$(ECO2_FINAL) ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW)

.PHONY: eco2-spares eco2-layout eco2-gds

eco2-spares: $(ECO2_LAYOUT)/eco2_3_connected.odb
eco2-layout: $(ECO2_FINAL)/ptu.def
eco2-gds: $(ECO2_FINAL)/ptu.gds

# The worst hold endpoints, whose leaves the spare flops avoid, are read at the fast corner alone.
$(ECO2_LAYOUT)/eco2_3_connected.odb: $(call route_inputs,flow/eco2_spares.tcl flow/clock_common.tcl $(ROUTE_SCRIPTS) \
    $(ECO1_FINAL)/ptu.def $(PLACE_CONSTRAINTS)) $(PLACE_SETTINGS)
	@mkdir -p $(ECO2_LAYOUT)
	$(eco2_run) TIMING_CORNER=fast ECO_START=$(ECO1_FINAL)/ptu.odb $(PNR) flow/eco2_spares.tcl > $(ECO2_LAYOUT)/spares.log 2>&1 \
	  || (tail -20 $(ECO2_LAYOUT)/spares.log; exit 1)
	@grep -E "^(start|registers|dense|plan|clusters|placement|leaves|routing|saved)" $(ECO2_LAYOUT)/spares.log

# Held routing as for 1.1, with one more reason for another round: a spare whose pins the held wires
# shut in (the router stops with no access point). The nets with M1 or M2 wiring over every cell of
# its cluster are then routed too.
ECO2_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
define held_routing_access
	rm -rf $(3) && mkdir -p $(3)
	reports=""; access=""; for round in 1 2 3 4 5 6; do \
	  python3 scripts/eco_hold_wires.py $(1) $(2) --held $(3)/held_$$round.def --routed-list $(3)/routed_$$round.txt \
	    $$(test -n "$$reports" && echo --margin 0.3 --release-near $$reports) \
	    $$(test -n "$$access" && echo --release-access $$access) || exit 1; \
	  if $(eco2_run) HOLD_DEF=$(3)/held_$$round.def HOLD_DRC=$(3)/drc_$$round.rpt \
	      HOLD_ROUTED=$(3)/routed_$$round.def $(PNR) flow/eco1_hold_route.tcl > $(3)/route_$$round.log 2>&1; then \
	    markers=$$(grep -c '^violation type' $(3)/drc_$$round.rpt); \
	    echo "held routing, round $$round: $$(grep -c . $(3)/routed_$$round.txt) nets routed, $$markers markers"; \
	    if [ $$markers -eq 0 ]; then \
	      cp $(3)/routed_$$round.def $(3)/routed.def; cp $(3)/routed_$$round.txt $(3)/routed.txt; break; \
	    fi; \
	    reports="$$reports $(3)/drc_$$round.rpt"; \
	  elif grep -q 'DRT-0073' $(3)/route_$$round.log; then \
	    python3 scripts/access_boxes.py $(3)/route_$$round.log $(1) --lef $(ECO2_LEFS) --clusters -o $(3)/access_$$round.rpt || exit 1; \
	    access="$$access $(3)/access_$$round.rpt"; \
	    echo "held routing, round $$round: no pin access for $$(grep -c . $(3)/access_$$round.rpt) cells of their clusters"; \
	  else \
	    tail -20 $(3)/route_$$round.log; exit 1; \
	  fi; \
	done; test -f $(3)/routed.def || { echo "held routing leaves markers or shut-in pins after six rounds"; exit 1; }
endef

$(ECO2_LAYOUT)/eco2_4_routed.odb: $(call route_inputs,$(HELD_SCRIPTS) scripts/access_boxes.py $(ROUTE_SCRIPTS) $(ECO2_LAYOUT)/eco2_3_connected.odb) $(PLACE_SETTINGS)
	$(call held_routing_access,$(ECO2_LAYOUT)/eco2_3_connected.def,--route $(ECO2_LAYOUT)/eco2_touched.txt,$(ECO2_LAYOUT)/hold)
	$(eco2_run) ECO_IMPORT_DB=$(ECO2_LAYOUT)/eco2_3_connected.odb ECO_IMPORT_DEF=$(ECO2_LAYOUT)/hold/routed.def \
	  ECO_IMPORT_NETS=$(ECO2_LAYOUT)/hold/routed.txt ECO_IMPORT_OUT=$@ $(PNR) flow/eco1_import.tcl > $(ECO2_LAYOUT)/import.log 2>&1 \
	  || (tail -20 $(ECO2_LAYOUT)/import.log; exit 1)
	@grep -E "^(routing|wiring faults)" $(ECO2_LAYOUT)/import.log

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

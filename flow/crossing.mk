# SKEW BETWEEN THE CLOCK PINS
# The worst setup and hold slack of the crossing paths in each direction, one session a corner and
# mode, and the clk_axi pin skew that they leave. The defaults time the final database on its hand-off
# SPEF against the integration notes' window; an empty CROSSING_SPEF extracts in the session.

CROSSING_DB ?= build/final/ptu.odb
CROSSING_SPEF ?= build/handoff/ptu_%.spef
CROSSING_DIR ?= build/crossing/final
CROSSING_MODES ?= func func_rcoff
CROSSING_CORNERS := SS TT FF
CROSSING_SCRIPTS := scripts/crossing_skew.tcl flow/corners.tcl flow/settings.tcl $(LAYOUT_HOOKS)

# With CROSSING_EARLY_PS and CROSSING_LATE_PS set, the window must reach that far on each side.
CROSSING_EARLY_PS ?= 22
CROSSING_LATE_PS ?= 27
crossing_report = $(CROSSING_DIR)/crossing_$(1)_$(2).rpt
CROSSING_REPORTS := $(foreach mode,$(CROSSING_MODES),$(foreach corner,$(CROSSING_CORNERS),$(call crossing_report,$(mode),$(corner))))
crossing_run = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) CROSSING_DB=$(CROSSING_DB)

.PHONY: crossing-skew crossing-skew-negative

# The sessions wait for each other, since each loads the whole routed database.
crossing-skew: $(subst $(space), .WAIT ,$(strip $(CROSSING_REPORTS)))
	{ echo "# Written by make crossing-skew (scripts/crossing_skew.tcl) at commit $$(git rev-parse --short HEAD)"; \
	  echo "# database $(CROSSING_DB), parasitics $(or $(CROSSING_SPEF),extracted in each session)"; \
	  grep -h '^row ' $(CROSSING_REPORTS) | awk '\
	    BEGIN { print "corner mode        core>axi_setup core>axi_hold axi>core_setup axi>core_hold  early_ps  late_ps" } \
	    { printf "%-6s %-11s %14.1f %13.1f %14.1f %13.1f %9.1f %8.1f\n", $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9; \
	      if (NR == 1 || $$8 < early) early = $$8; if (NR == 1 || $$9 < late) late = $$9 } \
	    END { printf "every corner and mode: clk_axi pin from %.1f ps before to %.1f ps after clk_core\n", early, late; \
	      if ("$(CROSSING_EARLY_PS)" != "" && early < $(or $(CROSSING_EARLY_PS),0)) \
	        printf "FAIL: the window reaches %.1f ps before clk_core, short of %s ps\n", early, "$(CROSSING_EARLY_PS)"; \
	      if ("$(CROSSING_LATE_PS)" != "" && late < $(or $(CROSSING_LATE_PS),0)) \
	        printf "FAIL: the window reaches %.1f ps after clk_core, short of %s ps\n", late, "$(CROSSING_LATE_PS)" }'; \
	} > $(CROSSING_DIR)/crossing_skew.rpt
	@cat $(CROSSING_DIR)/crossing_skew.rpt
	@! grep -q '^FAIL' $(CROSSING_DIR)/crossing_skew.rpt

define crossing_session
$(call crossing_report,$(1),$(2)): $(CROSSING_DB) $(subst %,$(2),$(CROSSING_SPEF)) constraints/ptu_$(1).sdc \
    $(wildcard constraints/*.sdc) $(CROSSING_SCRIPTS)
	@mkdir -p $(CROSSING_DIR)
	$$(crossing_run) ROUTE_RESULTS=$(CROSSING_DIR) TIMING_CORNER=$(corner_$(2)) CROSSING_SPEF=$(subst %,$(2),$(CROSSING_SPEF)) \
	  CROSSING_SDC=constraints/ptu_$(1).sdc CROSSING_REPORT=$$@.new $$(PNR) scripts/crossing_skew.tcl \
	  > $(CROSSING_DIR)/crossing_$(1)_$(2).log 2>&1 || { tail -20 $(CROSSING_DIR)/crossing_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(CROSSING_MODES),$(foreach corner,$(CROSSING_CORNERS),$(eval $(call crossing_session,$(mode),$(corner)))))

# With the two clocks declared asynchronous no crossing path is timed, and the script must say so
# and fail rather than report a window.
CROSSING_NEGATIVE := build/crossing/negative
crossing-skew-negative: $(CROSSING_DB)
	@mkdir -p $(CROSSING_NEGATIVE)
	{ echo "source constraints/ptu_func.sdc"; \
	  echo "set_clock_groups -asynchronous -group clk_core -group clk_axi"; } > $(CROSSING_NEGATIVE)/ptu_func_async.sdc
	! $(crossing_run) ROUTE_RESULTS=$(CROSSING_NEGATIVE) TIMING_CORNER=slow CROSSING_SPEF=$(subst %,SS,$(CROSSING_SPEF)) \
	  CROSSING_SDC=$(CROSSING_NEGATIVE)/ptu_func_async.sdc CROSSING_REPORT=$(CROSSING_NEGATIVE)/crossing.rpt \
	  $(PNR) scripts/crossing_skew.tcl > $(CROSSING_NEGATIVE)/crossing.log 2>&1
	grep 'no max path runs from a clk_core register to a clk_axi register' $(CROSSING_NEGATIVE)/crossing.log

# CLOCK WINDOW BEFORE AND AFTER THE SPARES
# The clock report at SS on 1.1's and 1.2's final databases, each extracted in its own session, with
# the leaves that 1.2's spare flops joined. The table gives the port-register window of each clock
# and the arrival change on each of those leaves. A spare flop on a leaf that drives a port register
# fails it.

CLOCK_WINDOW_DIR ?= build/clockwin
CLOCK_WINDOW_SPARES ?= build/eco2/layout/spares.txt
CLOCK_WINDOW_BEFORE ?= build/eco1/final/ptu.odb
CLOCK_WINDOW_AFTER ?= build/eco2/final/ptu.odb
CLOCK_WINDOW_LEAVES := $(CLOCK_WINDOW_DIR)/leaves.txt
CLOCK_WINDOW_SCRIPTS := scripts/clock_report.tcl flow/clock_common.tcl flow/corners.tcl flow/settings.tcl $(LAYOUT_HOOKS)
clock_window_run = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) PLACE_SDC=constraints/ptu_func.sdc \
  ROUTE_RESULTS=$(CLOCK_WINDOW_DIR) TIMING_CORNER=slow

.PHONY: clock-window clock-window-negative

clock-window: $(CLOCK_WINDOW_DIR)/clock_before.rpt .WAIT $(CLOCK_WINDOW_DIR)/clock_after.rpt
	$(call clock_window_table,$(CLOCK_WINDOW_DIR)/clock_before.rpt,$(CLOCK_WINDOW_DIR)/clock_after.rpt,$(CLOCK_WINDOW_DIR)/clock_window.rpt)

$(CLOCK_WINDOW_LEAVES): $(CLOCK_WINDOW_SPARES)
	@mkdir -p $(@D)
	awk '!/^#/ && $$2 == "SDFHx1_ASAP7_75t_L" { print $$6 }' $< | sort -u > $@
	@test -s $@ || { echo "$< lists no spare flop"; exit 1; }

$(CLOCK_WINDOW_DIR)/clock_before.rpt: $(CLOCK_WINDOW_BEFORE) $(CLOCK_WINDOW_LEAVES) $(CLOCK_WINDOW_SCRIPTS)
	$(clock_window_run) CLOCK_REPORT_DB=$< CLOCK_REPORT_LEAVES=$(CLOCK_WINDOW_LEAVES) CLOCK_REPORT=$@.new \
	  $(PNR) scripts/clock_report.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.new $@

$(CLOCK_WINDOW_DIR)/clock_after.rpt: $(CLOCK_WINDOW_AFTER) $(CLOCK_WINDOW_LEAVES) $(CLOCK_WINDOW_SCRIPTS)
	$(clock_window_run) CLOCK_REPORT_DB=$< CLOCK_REPORT_LEAVES=$(CLOCK_WINDOW_LEAVES) CLOCK_REPORT=$@.new \
	  $(PNR) scripts/clock_report.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.new $@

# Arguments: the report before, the report after and the table. The window is the largest offset of
# a port register from the mean of all the clock's registers, the same reading in both reports.
define clock_window_table
{ echo "# Written by make clock-window (scripts/clock_report.tcl at SS) at commit $$(git rev-parse --short HEAD)"; \
  echo "# before $(1), after $(2)"; \
  awk ' \
    FNR == 1 { side++ } \
    /^clk_/ && NF == 10 { registers[side, $$1] = $$2; mean[side, $$1] = $$4; window[side, $$1] = $$9; over[side, $$1] = $$10 } \
    $$1 == "leaf" { spares[side, $$2] = $$5; leaf_mean[side, $$2] = $$6; leaf_max[side, $$2] = $$7; port[$$2] = port[$$2] $$8; \
      if (side == 2) leaves[++count] = $$2 } \
    END { \
      print "clock     registers_before registers_after mean_before mean_after window_before window_after over_30ps"; \
      split("clk_core clk_axi", clocks, " "); \
      for (c = 1; c <= 2; c++) { name = clocks[c]; \
        printf "%-9s %16d %15d %11.1f %10.1f %13.1f %12.1f %6d -> %d\n", name, registers[1, name], registers[2, name], \
          mean[1, name], mean[2, name], window[1, name], window[2, name], over[1, name], over[2, name] } \
      print ""; \
      print "leaf net                                 spares mean_before mean_after max_before max_after change_ps port_register"; \
      failed = 0; \
      for (i = 1; i <= count; i++) { name = leaves[i]; \
        printf "%-40s %6d %11.1f %10.1f %10.1f %9.1f %9.1f %s\n", name, spares[2, name], leaf_mean[1, name], leaf_mean[2, name], \
          leaf_max[1, name], leaf_max[2, name], leaf_mean[2, name] - leaf_mean[1, name], (port[name] ~ /yes/ ? "yes" : "no"); \
        if (port[name] ~ /yes/) failed = 1 } \
      if (failed) print "FAIL: a spare flop joined a leaf that drives a port register"; \
      exit failed }' $(1) $(2); \
} > $(3); status=$$?; cat $(3); exit $$status
endef

# The table must refuse a leaf that drives a port register: here the leaf of 1.1's port register
# furthest from the mean, added to the list and timed on 1.1's database.
clock-window-negative: $(CLOCK_WINDOW_DIR)/clock_before.rpt
	@mkdir -p $(CLOCK_WINDOW_DIR)/negative
	{ cat $(CLOCK_WINDOW_LEAVES); awk '/port register furthest/ { getline; print $$NF; exit }' $<; } \
	  > $(CLOCK_WINDOW_DIR)/negative/leaves.txt
	$(clock_window_run) ROUTE_RESULTS=$(CLOCK_WINDOW_DIR)/negative CLOCK_REPORT_DB=$(CLOCK_WINDOW_BEFORE) \
	  CLOCK_REPORT_LEAVES=$(CLOCK_WINDOW_DIR)/negative/leaves.txt CLOCK_REPORT=$(CLOCK_WINDOW_DIR)/negative/clock.rpt \
	  $(PNR) scripts/clock_report.tcl > $(CLOCK_WINDOW_DIR)/negative/clock.log 2>&1
	! ( $(call clock_window_table,$<,$(CLOCK_WINDOW_DIR)/negative/clock.rpt,$(CLOCK_WINDOW_DIR)/negative/clock_window.rpt) )
	grep -q 'FAIL: a spare flop joined a leaf that drives a port register' $(CLOCK_WINDOW_DIR)/negative/clock_window.rpt

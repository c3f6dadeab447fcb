# RELEASE 1.3: LOST_BANKS AS A METAL-ONLY CHANGE ON THE SPARES OF 1.2
# The patches in eco/eco3 apply on top of 1.1's to a copy of the sources in the build folder. The
# layout starts from 1.2's final database and uses only its spare cells: no cell is added, removed,
# moved or resized, and only metal and vias from M1 to M7 change. 1.0's, 1.1's and 1.2's sources,
# scripts and databases stay as they are.

ECO3_DIR ?= build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO1_PATCHES) eco/eco3/rtl.patch eco/eco3/bench.patch eco/eco3/tests.patch
ECO3_RTL_FILES := $(addprefix $(ECO3_SRC)/,$(RTL_FILES))

.PHONY: eco3-sources

eco3-sources: $(ECO3_SRC)/design.json

$(ECO3_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_COPIED) $(ECO3_PATCHES) | cmp -s - $@ || sha256sum $(ECO1_COPIED) $(ECO3_PATCHES) > $@

# The copy's design.json names the copied files, so that sign-off reads the patched RTL and bench.
$(ECO3_SRC)/design.json: $(ECO3_DIR)/sources.sha256
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp --parents $(ECO1_COPIED) $(ECO3_SRC)
	for patch in $(ECO3_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO3_SRC) -i $$(realpath $$patch) || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["model"] = prefix + d["model"]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO3_SRC)
$(ECO3_RTL_FILES): $(ECO3_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# 1.0's script and settings on the copy. This netlist is sign-off's equivalence reference and the
# guide of the project's own proofs; the layout takes the hand patch below, not this netlist.
ECO3_SYNTH := $(ECO3_DIR)/synth

.PHONY: eco3-synth
eco3-synth: $(ECO3_SYNTH)/ptu.v

$(ECO3_SYNTH)/inputs.sha256: $(ECO3_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO3_RTL_FILES) $(ECO1_SYNTH_INPUTS); echo '$(SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_SYNTH)/ptu.v: $(ECO3_SYNTH)/inputs.sha256
	@echo "synthesis of 1.3, log in $(@D)/synth.log"
	@rm -rf $(@D)/hints
	@SYNTH_DIR=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY='$(SS_LIBERTY)' \
	  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SLVT_CELLS='$(SYNTH_SLVT_CELLS)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  MSHR_ENTRIES=$(MSHR_ENTRIES) RTL_FILES='$(ECO3_RTL_FILES)' SYNTH_SDC=$(SYNTH_SDC) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# THE HAND PATCH ON 1.2'S FINAL NETLIST
# The change written in the spare cells' types on the nets of 1.2's final netlist
# (eco/eco3/hand_patch.tcl), proved equal to 1.3's RTL as logic before it is mapped.
ECO3_BASE ?= build/eco2/final
ECO3_SPARES ?= build/eco2/layout/spares.txt
ECO3_PATCH := eco/eco3/hand_patch.tcl
ECO3_EQUIV := $(ECO3_DIR)/equiv
ECO3_DIGESTS := $(ECO3_DIR)/digests
eco3_inputs = $(foreach file,$(1),$(ECO3_DIGESTS)/$(file).sha256)

$(ECO3_DIGESTS)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@test -f $* || { echo "$* is missing"; exit 1; }
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: eco3-equiv-patch eco3-equiv-patch-negative eco3-equiv-patch-negative-reset eco3-equiv-layout

# 1.2's final database is built first where it is missing; its content then decides what runs again.
$(addprefix $(ECO3_DIGESTS)/,$(addsuffix .sha256,$(ECO3_BASE)/ptu.odb $(ECO3_BASE)/ptu.v $(ECO3_SPARES))): | $(ECO3_BASE)/ptu.def

$(ECO3_DIR)/patched/ptu.v: $(call eco3_inputs,$(ECO3_PATCH) scripts/patch_netlist.py scripts/netlist.py $(ECO3_BASE)/ptu.v)
	@mkdir -p $(@D)
	$(PYTHON) scripts/patch_netlist.py $(ECO3_BASE)/ptu.v $(ECO3_PATCH) $@

# Arguments: the netlist and the folder of the run
define eco3_equiv_inputs
	rm -rf $(2)
	mkdir -p $(2)/in
	$(EQUIV_REFERENCE) $(addprefix --lib ,$(SS_LIBERTY)) -o $(2)/in/ref.v $(ECO3_RTL_FILES) > $(2)/reference.log 2>&1
	$(PYTHON) scripts/equiv_netlist.py --drop-output scan_out $(1) $(2)/in/net.v
	cp -r $(ECO3_SYNTH)/hints $(2)/in/hints
	sed -e 's|@LIBERTY@|"$(subst $(space),"$(comma) ",$(SS_LIBERTY))"|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(2)/job.yaml
endef

eco3-equiv-patch: $(ECO3_DIR)/patched/ptu.v $(ECO3_SYNTH)/ptu.v
	$(call eco3_equiv_inputs,$<,$(ECO3_EQUIV)/patched)
	cd $$(realpath $(ECO3_EQUIV)/patched) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@$(EQUIV_VERDICT) $(ECO3_EQUIV)/patched/run.log

# A wrong patch that the checker decides without reasoning over resets: axi_rdata[0]'s output inverter
# reads the patch's read value for bit 0 (hp_d0_x) in place of its register, which changes an output as
# a function of the registers alone. The proof must report the difference (run eco3-01: in 2 minutes).
.PHONY: eco3-equiv-patch-negative-clear
eco3-equiv-patch-negative: $(ECO3_DIR)/patched/ptu.v $(ECO3_SYNTH)/ptu.v
	sed 's/_079481_ (.A(_009002_)/_079481_ (.A(hp_d0_x)/' $< > $(ECO3_DIR)/patched/ptu_bad_port.v
	! cmp -s $< $(ECO3_DIR)/patched/ptu_bad_port.v
	$(call eco3_equiv_inputs,$(ECO3_DIR)/patched/ptu_bad_port.v,$(ECO3_EQUIV)/bad_port)
	$(call equiv_job_budget,$(ECO3_EQUIV)/bad_port/job.yaml,1200)
	cd $$(realpath $(ECO3_EQUIV)/bad_port) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@$(EQUIV_VERDICT) $(ECO3_EQUIV)/bad_port/run.log
	test "$$(cat $(ECO3_EQUIV)/bad_port/status)" = $(EQUIV_DIFFERENCE)

# Listed miss of run eco3-01: lost_banks[0]'s clear reading write_data[1] in place of write_data[0]
# changes that register's next state, but with free registers the job finds no relation and ends
# without an answer (exit 2) instead of reporting the difference.
eco3-equiv-patch-negative-clear: $(ECO3_DIR)/patched/ptu.v $(ECO3_SYNTH)/ptu.v
	sed 's/hp_b0_wd1 (.A(_008194_)/hp_b0_wd1 (.A(_008195_)/' $< > $(ECO3_DIR)/patched/ptu_bad_clear.v
	! cmp -s $< $(ECO3_DIR)/patched/ptu_bad_clear.v
	$(call eco3_equiv_inputs,$(ECO3_DIR)/patched/ptu_bad_clear.v,$(ECO3_EQUIV)/bad_clear)
	$(call equiv_job_budget,$(ECO3_EQUIV)/bad_clear/job.yaml,1200)
	cd $$(realpath $(ECO3_EQUIV)/bad_clear) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@$(EQUIV_VERDICT) $(ECO3_EQUIV)/bad_clear/run.log
	test "$$(cat $(ECO3_EQUIV)/bad_clear/status)" = $(EQUIV_DIFFERENCE)

# Listed miss since run trial13-03: read_error's AND2 reading write_lost_q in place of read_lost_q is
# not passed by the same job (no answer, exit 2), but with the resets named the checker also ends
# without an answer, because it counts reset cycles under one clock and the block has two.
eco3-equiv-patch-negative-reset: $(ECO3_DIR)/patched/ptu.v $(ECO3_SYNTH)/ptu.v
	sed 's/hp_rerr (.A(_005770_), .B(hp_rlq_n)/hp_rerr (.A(_005770_), .B(hp_wlq_n)/' $< > $(ECO3_DIR)/patched/ptu_bad.v
	! cmp -s $< $(ECO3_DIR)/patched/ptu_bad.v
	$(call eco3_equiv_inputs,$(ECO3_DIR)/patched/ptu_bad.v,$(ECO3_EQUIV)/bad)
	$(call equiv_job_budget,$(ECO3_EQUIV)/bad/job.yaml,600)
	cd $$(realpath $(ECO3_EQUIV)/bad) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@$(EQUIV_VERDICT) $(ECO3_EQUIV)/bad/run.log
	test "$$(cat $(ECO3_EQUIV)/bad/status)" != 0
	$(call eco3_equiv_inputs,$(ECO3_DIR)/patched/ptu_bad.v,$(ECO3_EQUIV)/bad_reset)
	$(call equiv_job_resets,$(ECO3_EQUIV)/bad_reset/job.yaml)
	cd $$(realpath $(ECO3_EQUIV)/bad_reset) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@$(EQUIV_VERDICT) $(ECO3_EQUIV)/bad_reset/run.log
	test "$$(cat $(ECO3_EQUIV)/bad_reset/status)" = $(EQUIV_DIFFERENCE)

# MAPPING ONTO THE SPARES OF 1.2
# On a copy of 1.2's final database: each patch cell takes a free spare of its type within reach,
# the new flops take spare flops on ungated clk_core leaves and join the shortest clk_core chains,
# the tie wires of every used pin are cut, and no cell is created, removed, moved or resized. The
# chains of 1.2 are 1.1's, since the spare flops stay outside them.
ECO3_LAYOUT := $(ECO3_DIR)/layout
ECO3_FINAL := $(ECO3_DIR)/final
ECO3_CHAINS ?= $(ECO1_LAYOUT)/scan_chains.txt
eco3_run = $(place_run) ROUTE_RESULTS=$(ECO3_LAYOUT) FINAL_RESULTS=$(ECO3_FINAL) ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW)

.PHONY: eco3-map eco3-route eco3-timing eco3-layout eco3-gds eco3-frozen-negative

eco3-map: $(ECO3_LAYOUT)/eco3_2_scan.odb
eco3-route: $(ECO3_LAYOUT)/eco3_3_routed.odb
eco3-layout: $(ECO3_FINAL)/ptu.def
eco3-gds: $(ECO3_FINAL)/ptu.gds

$(ECO3_LAYOUT)/eco3_2_scan.odb: $(call eco3_inputs,$(ECO3_PATCH) flow/eco3_map.tcl $(ROUTE_SCRIPTS) $(ECO3_BASE)/ptu.odb \
    $(ECO3_SPARES) $(ECO3_CHAINS) $(PLACE_CONSTRAINTS))
	@mkdir -p $(@D)
	$(eco3_run) ECO3_START=$(ECO3_BASE)/ptu.odb ECO3_PATCH=$(ECO3_PATCH) ECO3_SPARES=$(ECO3_SPARES) \
	  ECO3_CHAINS_IN=$(ECO3_CHAINS) $(PNR) flow/eco3_map.tcl > $(ECO3_LAYOUT)/map.log 2>&1 \
	  || (tail -20 $(ECO3_LAYOUT)/map.log; exit 1)
	@grep -E "^(start|spares|patch|mapping|connection|scan|cells|reach|routing|saved)" $(ECO3_LAYOUT)/map.log

# ROUTING
# 1.1's held rounds first, every other net held as fixed shapes, and the routed nets' wires then taken
# into the database; held routing did not close for 1.2's spares (runs eco2-01, eco2-02) or for the
# trial (run trial13-02); for 1.3 it closed in six rounds (run eco3-01). Should it not close,
# the nets are routed on the routed database as the insertion of 1.2 routed its own. routing.txt
# records which way was taken.

# Rounds of held routing as 1.1's, where a round also fails when a rewired wire runs 5 um or more on the
# track beside a clock wire: the next round blocks that stretch. The coupling of one such run of 20 um
# beside the clk_core trunk clknet_2_1_0 made a quarter of the tree 1.1 ps later at FF and took a
# crossing path, untouched by the change, to 21.99 ps of hold (run eco3-01). Arguments: the DEF, the
# nets to route and the work folder.
ECO3_HELD_SCRIPTS := $(HELD_SCRIPTS) scripts/clock_neighbours.py scripts/def_add_blockages.py
define eco3_held_routing
	rm -rf $(3) && mkdir -p $(3)
	reports=""; blockages=""; for round in 1 2 3 4 5 6; do \
	  $(PYTHON) scripts/eco_hold_wires.py $(1) --route $(2) --held $(3)/held_$$round.def --routed-list $(3)/routed_$$round.txt \
	    $$(test -n "$$reports" && echo --margin 0.3 --release-near $$reports) || exit 1; \
	  if [ -n "$$blockages" ]; then $(PYTHON) scripts/def_add_blockages.py $(3)/held_$$round.def $$blockages || exit 1; fi; \
	  $(eco3_run) HOLD_DEF=$(3)/held_$$round.def HOLD_DRC=$(3)/drc_$$round.rpt \
	    HOLD_ROUTED=$(3)/routed_$$round.def $(PNR) flow/eco1_hold_route.tcl > $(3)/route_$$round.log 2>&1 \
	    || { tail -20 $(3)/route_$$round.log; exit 1; }; \
	  markers=$$(grep -c '^violation type' $(3)/drc_$$round.rpt); \
	  $(PYTHON) scripts/clock_neighbours.py $(1) $(3)/routed_$$round.def --nets $(3)/routed_$$round.txt --min-length 5 \
	    -o $(3)/clock_$$round.txt > $(3)/clock_$$round.log; neighbours=$$?; \
	  [ $$neighbours -eq 0 ] || [ $$neighbours -eq 3 ] || { cat $(3)/clock_$$round.log; exit 1; }; \
	  echo "held routing, round $$round: $$(grep -c . $(3)/routed_$$round.txt) nets routed, $$markers markers," \
	    "$$(grep -c . $(3)/clock_$$round.txt) stretches beside clock wires"; \
	  if [ $$markers -eq 0 ] && [ $$neighbours -eq 0 ]; then \
	    cp $(3)/routed_$$round.def $(3)/routed.def; cp $(3)/routed_$$round.txt $(3)/routed.txt; echo $$round > $(3)/rounds; break; \
	  fi; \
	  [ $$markers -eq 0 ] || reports="$$reports $(3)/drc_$$round.rpt"; \
	  [ $$neighbours -eq 0 ] || blockages="$$blockages $(3)/clock_$$round.txt"; \
	done; test -f $(3)/routed.def || { echo "held routing leaves markers or clock neighbours after six rounds"; exit 1; }
endef

$(ECO3_LAYOUT)/hold/routed.def: $(ECO3_LAYOUT)/eco3_2_scan.odb $(call eco3_inputs,$(ECO3_HELD_SCRIPTS) $(ROUTE_SCRIPTS))
	$(call eco3_held_routing,$(ECO3_LAYOUT)/eco3_2_scan.def,$(ECO3_LAYOUT)/eco3_touched.txt,$(ECO3_LAYOUT)/hold)

$(ECO3_LAYOUT)/eco3_3_routed.odb: $(ECO3_LAYOUT)/eco3_2_scan.odb \
    $(call eco3_inputs,$(ECO3_HELD_SCRIPTS) flow/eco3_route.tcl $(ROUTE_SCRIPTS))
	if $(MAKE) $(ECO3_LAYOUT)/hold/routed.def > $(ECO3_LAYOUT)/held.log 2>&1; then \
	  $(eco3_run) ECO_IMPORT_DB=$< ECO_IMPORT_DEF=$(ECO3_LAYOUT)/hold/routed.def ECO_IMPORT_NETS=$(ECO3_LAYOUT)/hold/routed.txt \
	    ECO_IMPORT_OUT=$@ $(PNR) flow/eco1_import.tcl > $(ECO3_LAYOUT)/import.log 2>&1 \
	    || { tail -20 $(ECO3_LAYOUT)/import.log; exit 1; }; \
	  { grep '^held routing' $(ECO3_LAYOUT)/held.log; echo "routing: held, every other net fixed, $$(grep -c . $(ECO3_LAYOUT)/hold/routed.txt)" \
	    "nets routed in $$(cat $(ECO3_LAYOUT)/hold/rounds) round(s), 0 markers"; } > $(ECO3_LAYOUT)/routing.txt; \
	else \
	  $(eco3_run) $(PNR) flow/eco3_route.tcl > $(ECO3_LAYOUT)/route.log 2>&1 || { tail -20 $(ECO3_LAYOUT)/route.log; exit 1; }; \
	  { grep '^held routing' $(ECO3_LAYOUT)/held.log; echo "routing: held rounds did not close, routed on the routed database"; } \
	    > $(ECO3_LAYOUT)/routing.txt; \
	fi
	@cat $(ECO3_LAYOUT)/routing.txt

# FINAL DATABASE AND GDS
# 1.2's fill stays where it is, since every spare keeps its place: the stage checks and writes.
$(ECO3_FINAL)/ptu.def: $(ECO3_LAYOUT)/eco3_3_routed.odb $(call eco3_inputs,flow/eco3_finish.tcl $(ROUTE_SCRIPTS))
	@mkdir -p $(ECO3_FINAL)
	$(eco3_run) $(PNR) flow/eco3_finish.tcl > $(ECO3_LAYOUT)/finish.log 2>&1 || (tail -20 $(ECO3_LAYOUT)/finish.log; exit 1)
	@grep -E "^(wiring faults|markers|cells)" $(ECO3_LAYOUT)/finish.log | tail -5

$(ECO3_FINAL)/ptu.gds: $(ECO3_FINAL)/ptu.def $(call eco3_inputs,scripts/merge_gds.py)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(ECO3_FINAL)/ptu.def $@ \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --cells $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '^fakeram' > $(ECO3_LAYOUT)/gds.log 2>&1 || (cat $(ECO3_LAYOUT)/gds.log; exit 1)
	@cat $(ECO3_LAYOUT)/gds.log

# TIMING IN THE FLOW'S OWN ANALYSIS
# Each mode and corner in a session of its own, on extracted wires. The first also writes the wire
# length of every rewired net.
ECO3_TIMING := $(ECO3_DIR)/timing
ECO3_MODES := func func_rcoff shift

define eco3_timing_session
$(ECO3_TIMING)/$(1)_$(2).rpt: $(ECO3_LAYOUT)/eco3_3_routed.odb $(call eco3_inputs,flow/eco3_timing.tcl $(ROUTE_SCRIPTS) $(PLACE_CONSTRAINTS))
	@mkdir -p $$(@D)
	$$(eco3_run) TIMING_CORNER=$(corner_$(2)) ECO3_DB=$$< ECO3_MODE=$(1) ECO3_REPORT=$$@ \
	  ECO3_SPARES_USED=$(ECO3_LAYOUT)/eco3_spares_used.txt \
	  ECO3_TOUCHED=$(ECO3_LAYOUT)/eco3_touched.txt $(if $(filter func_SS,$(1)_$(2)),ECO3_WIRES=$(ECO3_TIMING)/wires.txt) \
	  $$(PNR) flow/eco3_timing.tcl > $(ECO3_TIMING)/$(1)_$(2).log 2>&1 || (tail -20 $(ECO3_TIMING)/$(1)_$(2).log; exit 1)
	@grep "^worst slack" $(ECO3_TIMING)/$(1)_$(2).log
endef
$(foreach mode,$(ECO3_MODES),$(foreach corner,SS FF,$(eval $(call eco3_timing_session,$(mode),$(corner)))))

eco3-timing: $(foreach mode,$(ECO3_MODES),$(ECO3_TIMING)/$(mode)_SS.rpt $(ECO3_TIMING)/$(mode)_FF.rpt)
	@cat $^ | grep -v '^#'

# CROSSING WINDOW
# The integration notes' window on the final database with the hand-off SPEF, as the top will time the
# block: clk_axi-to-clk_core paths keep 22 ps of hold and 27 ps of setup slack, clk_core-to-clk_axi
# paths 27 ps of hold and 22 ps of setup. The views come first (make -f eco/eco3_signoff.mk views).
.PHONY: eco3-crossing
eco3-crossing: $(ECO3_FINAL)/ptu.def
	$(MAKE) crossing-skew CROSSING_DB=$(ECO3_FINAL)/ptu.odb CROSSING_SPEF=build/eco3/handoff/ptu_%.spef \
	  CROSSING_DIR=build/crossing/eco3 CROSSING_EARLY_PS=22 CROSSING_LATE_PS=27

# The same reports against a late edge of 1,000 ps must fail.
.PHONY: eco3-crossing-negative
eco3-crossing-negative:
	rm -rf build/crossing/eco3-negative
	mkdir -p build/crossing/eco3-negative
	cp build/crossing/eco3/crossing_func*_*.rpt build/crossing/eco3-negative/
	! $(MAKE) crossing-skew CROSSING_DB=$(ECO3_FINAL)/ptu.odb CROSSING_SPEF=build/eco3/handoff/ptu_%.spef \
	  CROSSING_DIR=build/crossing/eco3-negative CROSSING_EARLY_PS=22 CROSSING_LATE_PS=1000
	grep -q '^FAIL: the window reaches .* ps after clk_core, short of 1000 ps' build/crossing/eco3-negative/crossing_skew.rpt

# FROZEN CHECK
# The refusal moves one spare by a site in a copy of the final DEF, and the check must fail it on
# the base layers.
eco3-frozen-negative: $(ECO3_FINAL)/ptu.def
	@mkdir -p $(ECO3_DIR)/checks
	awk '/^ *- spare_c[0-9]+_nand2_1 .* (PLACED|FIXED) / && !done { $$(NF-4) += 54; done = 1 } { print }' $< > $(ECO3_DIR)/checks/moved_spare.def
	! cmp -s $< $(ECO3_DIR)/checks/moved_spare.def
	! signoff run signoff/ptu_eco3.toml --only frozen -D eco3_def=$(ECO3_DIR)/checks/moved_spare.def \
	  --out build/signoff/eco3-frozen-negative
	$(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["frozen"]["items"]; \
	  sys.exit(0 if any(i["name"] == "base_layers" and i["status"] == "fail" for i in items) else "base_layers did not fail")' \
	  build/signoff/eco3-frozen-negative/report.json

# EQUIVALENCE OF THE ROUTED NETLIST
# The routed netlist, with the taken spare flops under their registers' names, against 1.3's RTL:
# this covers the mapping, the taps on other nets of a buffer tree and the scan links.
$(ECO3_LAYOUT)/ptu_routed.v: $(ECO3_LAYOUT)/eco3_3_routed.odb
	$(eco3_run) ECO3_DB=$< ECO3_NETLIST=$@ $(PNR) flow/eco3_timing.tcl > $(ECO3_LAYOUT)/netlist.log 2>&1 \
	  || (tail -20 $(ECO3_LAYOUT)/netlist.log; exit 1)

$(ECO3_LAYOUT)/ptu_registers.v: $(ECO3_LAYOUT)/ptu_routed.v scripts/spare_register_names.py
	$(PYTHON) scripts/spare_register_names.py $< $(ECO3_LAYOUT)/eco3_spares_used.txt $@

eco3-equiv-layout: $(ECO3_LAYOUT)/ptu_registers.v $(ECO3_SYNTH)/ptu.v
	$(call eco3_equiv_inputs,$<,$(ECO3_EQUIV)/layout)
	cd $$(realpath $(ECO3_EQUIV)/layout) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@$(EQUIV_VERDICT) $(ECO3_EQUIV)/layout/run.log

# PICTURE
# The taken spares and the rewired nets' wires over the layout, for doc/images/ptu_eco3.png.
ECO3_PICTURE_TITLE ?= Release 1.3: spares taken and rewired nets
.PHONY: eco3-picture
eco3-picture: $(ECO3_FINAL)/ptu_eco3.png

$(ECO3_FINAL)/ptu_eco3.png: $(ECO3_FINAL)/ptu.def scripts/eco3_picture.py $(ECO3_LAYOUT)/spares.txt
	$(PYTHON) scripts/eco3_picture.py $< --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --used $(ECO3_LAYOUT)/eco3_spares_used.txt --spares $(ECO3_LAYOUT)/spares.txt --nets $(ECO3_LAYOUT)/eco3_touched.txt \
	  --title '$(ECO3_PICTURE_TITLE)' -o $@

$(ECO3_LAYOUT)/spares.txt: $(ECO3_FINAL)/ptu.def
	$(MAKE) -f eco/eco3_signoff.mk $@

# RELEASE 1.3: MUTANTS OF LOST_BANKS
# Faults written by hand into the lines that release 1.3 adds to the register file, each in its own
# copy of the patched sources. Some run of the bench must fail on every copy, and every run must pass
# on the copy without a fault.

ECO3_MUTANTS_MK := $(lastword $(MAKEFILE_LIST))
PYTHON ?= /usr/bin/python3
ECO3_MUTANT_SOURCE ?= build/eco3/src
ECO3_MUTANTS_DIR ?= build/eco3/mutants
ECO3_MUTANT_JOBS ?= 4
ECO3_MUTANT_TIMEOUT ?= 600
ECO3_MUTANT_FILE := rtl/ptu_regfile.sv

# MUTATIONS
# Perl substitutions on the whole file, each of which must match.
eco3_mutant.clear_wins := s/\(lost_banks & ~lost_clear\) \| lost_event;/(lost_banks | lost_event) \& ~lost_clear;/ or die
eco3_mutant.write_zero_clears := s/\(write_data\[4:0\] & strobe_mask\[4:0\]\)/(~write_data[4:0] \& strobe_mask[4:0])/ or die
eco3_mutant.strobe_ignored := s/\(write_data\[4:0\] & strobe_mask\[4:0\]\)/write_data[4:0]/ or die
eco3_mutant.core_reset_kept := s/if \(rst\) begin(\s*)lost_banks <= /if (1\x27b0) begin$$1lost_banks <= / or die
eco3_mutant.axi_reset_clears := s/if \(rst\) begin(\s*)lost_banks <= /if (rst | rst_axi) begin$$1lost_banks <= / or die
eco3_mutant.banks_reversed := s/\{log_push & ~log_accept, refusals_lost\}/{log_push \& ~log_accept, refusals_lost[0], refusals_lost[1], refusals_lost[2], refusals_lost[3]}/ or die
eco3_mutant.log_bit_any_push := s/\{log_push & ~log_accept, refusals_lost\}/{log_push, refusals_lost}/ or die
eco3_mutant.write_decode_0x058 := s/(write_lost_q <= .*)A_LOST_BANKS/$$1A_REFUSALS_LOST/ or die
eco3_mutant.read_decode_aliased := s/read_lost_q <= \(read_address\[15:8\] == 8\x27h00\) & /read_lost_q <= / or die
eco3_mutant.read_not_muxed := s/if \(read_lost_q\) begin/if (1\x27b0) begin/ or die
eco3_mutant.slverr_as_before := s/~\(write_mapped_q \| write_lost_q\)/~write_mapped_q/ or die; s/~\(read_mapped_q \| read_lost_q\)/~read_mapped_q/ or die
eco3_mutant.id_unchanged := s/32\x27h50540003/32\x27h50540002/ or die

ECO3_MUTANTS := clear_wins write_zero_clears strobe_ignored core_reset_kept axi_reset_clears banks_reversed \
  log_bit_any_push write_decode_0x058 read_decode_aliased read_not_muxed slverr_as_before id_unchanged
ECO3_MUTANT_VERDICTS := $(foreach name,none $(ECO3_MUTANTS),$(ECO3_MUTANTS_DIR)/$(name)/verdict)

# ONE COPY
# The copy "none" carries no mutation. The file list holds the cell and memory models, the copy's
# RTL, a timescale ahead of the bench, and the bench. Each run is one entry of the bench's plusargs,
# simulated from the project's root, where the bench reads its layouts.
$(ECO3_MUTANTS_DIR)/%/verdict:
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(ECO3_MUTANT_SOURCE) $(@D)/src
	@$(if $(filter none,$*),true,perl -0pe '$(eco3_mutant.$*)' $(ECO3_MUTANT_SOURCE)/$(ECO3_MUTANT_FILE) > $(@D)/src/$(ECO3_MUTANT_FILE)) \
	  || { echo "$*: the mutation does not match the register file"; exit 1; }
	@diff -u $(ECO3_MUTANT_SOURCE)/$(ECO3_MUTANT_FILE) $(@D)/src/$(ECO3_MUTANT_FILE) > $(@D)/mutation.diff; \
	  test $$? -eq $(if $(filter none,$*),0,1) || { echo "$*: the copy's register file is not as intended"; exit 1; }
	@printf '`timescale 1ns/1ps\n' > $(@D)/timescale.v
	@$(PYTHON) -c 'import json, os, sys; \
	  design, source, copy, models, timescale, files, runs = sys.argv[1:]; \
	  d = json.load(open(design)); source = os.path.abspath(source); copy = os.path.abspath(copy); \
	  moved = lambda name: copy + os.path.abspath(name)[len(source):] if os.path.abspath(name).startswith(source + "/") else os.path.abspath(name); \
	  lines = ["+incdir+" + copy + "/tb"] + open(models).read().split() + [moved(f) for f in d["files"]] + [os.path.abspath(timescale)] \
	    + [moved(f) for f in d["bench"]["files"]]; \
	  open(files, "w").write("\n".join(lines) + "\n"); \
	  open(runs, "w").write("\n".join(d["bench"]["plusargs"]) + "\n")' \
	  $(ECO3_MUTANT_SOURCE)/design.json $(ECO3_MUTANT_SOURCE) $(@D)/src $(MODEL_LIST) $(@D)/timescale.v $(@D)/files.f $(@D)/runs.txt
	@test $$(grep -c . $(@D)/runs.txt) -gt 0 || { echo "$*: the bench names no run"; exit 1; }
	@: > $(@D)/runs.rpt; while read -r args; do \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); log=$(@D)/run.$$name.log; \
	  timeout $(ECO3_MUTANT_TIMEOUT) $(subst {top},ptu_tb,$(subst {files},$(abspath $(@D))/files.f,$(SIM_COMMAND))) $$args \
	    > $$log 2>&1 < /dev/null; code=$$?; \
	  if grep -q '^BENCH FAIL' $$log; then result=fail; \
	  elif [ $$code -eq 124 ]; then result=hang; \
	  elif [ $$code -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then result=pass; \
	  else result=error; fi; \
	  echo "$$name $$result $$(grep -m1 '^BENCH FAIL' $$log)" >> $(@D)/runs.rpt; \
	done < $(@D)/runs.txt
	@test $$(grep -c . $(@D)/runs.rpt) -eq $$(grep -c . $(@D)/runs.txt) || { echo "$*: a run left no result"; exit 1; }
	@errors=$$(grep -c '^[^ ]* error' $(@D)/runs.rpt); failed=$$(grep -c '^[^ ]* \(fail\|hang\)' $(@D)/runs.rpt); \
	  first=$$(grep -m1 '^[^ ]* \(fail\|hang\)' $(@D)/runs.rpt); \
	  if [ $$errors -gt 0 ]; then verdict=error; \
	  elif [ "$*" = none ]; then verdict=$$([ $$failed -eq 0 ] && echo passes || echo fails); \
	  elif [ $$failed -gt 0 ]; then verdict=caught; \
	  else verdict=survived; fi; \
	  echo "$* $$verdict $$failed/$$(grep -c . $(@D)/runs.txt) $$first" > $@

# ALL COPIES
# The make file runs itself for the copies, so that four go in parallel whatever -j the caller gave,
# each simulating on one thread.
ifneq ($(ECO3_MUTANT_STEP),copies)
.PHONY: eco3-mutants
eco3-mutants: SIM_THREADS := 1
eco3-mutants: SIM_BUILD_THREADS := 1
eco3-mutants: $(ECO3_MUTANT_SOURCE)/design.json $(MODEL_LIST)
	rm -rf $(ECO3_MUTANTS_DIR)
	$(MAKE) --no-print-directory -f $(ECO3_MUTANTS_MK) -j $(ECO3_MUTANT_JOBS) ECO3_MUTANT_STEP=copies \
	  ECO3_MUTANT_SOURCE=$(ECO3_MUTANT_SOURCE) ECO3_MUTANTS_DIR=$(ECO3_MUTANTS_DIR) MODEL_LIST=$(MODEL_LIST) \
	  SIM_COMMAND='$(SIM_COMMAND) $(SIM_BUILD_LIMIT)' $(ECO3_MUTANT_VERDICTS)
	@cat $(ECO3_MUTANT_VERDICTS) | tee $(ECO3_MUTANTS_DIR)/summary.txt
	@grep -q '^none passes ' $(ECO3_MUTANTS_DIR)/none/verdict || { echo "the bench does not pass without a mutant"; exit 1; }
	@missed=$$(cat $(filter-out %/none/verdict,$(ECO3_MUTANT_VERDICTS)) | awk '$$2 != "caught" { print $$1 " " $$2 }'); \
	  test -z "$$missed" || { echo "mutants not caught: $$missed"; exit 1; }
	@echo "$(words $(ECO3_MUTANTS)) mutants caught, the bench passes without one"
endif

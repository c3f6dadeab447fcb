# HAND-MADE MUTANTS
# Faults written by hand into the lines of release 1.4's mends, of LOST_BANKS and of the free-frame FIFO, each in its own copy of
# the RTL. Some run of the bench must fail on every copy, and every run must pass on the copy without a
# fault. The bench runs in the four-state simulator, with the reset epoch's flop started from a random
# value, as it has no reset (the specification, section DRAM port adapter).

MUTANTS_MK := $(lastword $(MAKEFILE_LIST))
PYTHON ?= /usr/bin/python3
MUTANTS_DIR ?= build/mutants
MUTANT_JOBS ?= 4
MUTANT_TIMEOUT ?= 600

# MUTATIONS
# A file and a Perl substitution on the whole file, which must match.
mutant_file.fault_over_lock := rtl/ptu_bank.sv
mutant.fault_over_lock := s/\|\| fault_served\) && !refused;/|| fault_served);/ or die
mutant_file.invalid_before_mark := rtl/ptu_bank.sv
mutant.invalid_before_mark := s/if \(read_poison\) begin(\s*)fb_mode <= MODE_RETRY;(\s*)end else if \(!bank_rd_data\[0\]\) begin(\s*)fb_mode <= MODE_FAULT;/if (!bank_rd_data[0]) begin$$1fb_mode <= MODE_FAULT;$$2end else if (read_poison) begin$$3fb_mode <= MODE_RETRY;/ or die
mutant_file.mark_only_valid := rtl/ptu_bank.sv
mutant.mark_only_valid := s/\(\(fb_state == FB_LOADED\) && head_poison\)/((fb_state == FB_LOADED) \&\& (fb_mode == MODE_OK) \&\& head_poison)/ or die
mutant_file.round_no_wait := rtl/ptu_rc_ctrl.sv
mutant.round_no_wait := s/assign round_end = \(round_state == R_DRAIN\) & ~holds_q\[~drain_gen\];/assign round_end = (round_state == R_DRAIN);/ or die
mutant_file.departures_any_generation := rtl/ptu_lane.sv
mutant.departures_any_generation := s/\(departed_gen == generation\[0\]\)/(generation[0] == ((held_count[~drain_gen] != 4\x27d0) ? ~drain_gen : drain_gen))/ or die
mutant_file.release_holds_command := rtl/ptu_rc_ctrl.sv
mutant.release_holds_command := s/ & \(job_state != J_RELEASE\);/;/ or die
mutant_file.epoch_kept := rtl/ptu_epoch.sv
mutant.epoch_kept := s/epoch <= ~epoch;/epoch <= epoch;/ or die
mutant_file.release_not_restored := rtl/ptu_regfile.sv
mutant.release_not_restored := s/assign release_restore = release_held & rst_axi_seen_q;/assign release_restore = 1\x27b0;/ or die
mutant_file.log_not_restored := rtl/ptu_regfile.sv
mutant.log_not_restored := s/assign log_restore = log_held & rst_axi_seen_q;/assign log_restore = 1\x27b0;/ or die
mutant_file.delivered_at_once := rtl/ptu_regfile.sv
mutant.delivered_at_once := s/assign delivered = response_age\[3\] & ~rst_axi;/assign delivered = response_left;/ or die
mutant_file.lost_clear_wins := rtl/ptu_regfile.sv
mutant.lost_clear_wins := s/\(lost_banks & ~lost_clear\) \| lost_event;/(lost_banks | lost_event) \& ~lost_clear;/ or die
mutant_file.lost_strobe_ignored := rtl/ptu_regfile.sv
mutant.lost_strobe_ignored := s/\(write_data\[4:0\] & strobe_mask\[4:0\]\)/write_data[4:0]/ or die
mutant_file.lost_axi_reset_clears := rtl/ptu_regfile.sv
mutant.lost_axi_reset_clears := s/if \(rst\) begin(\s*)lost_banks <= /if (rst | rst_axi) begin$$1lost_banks <= / or die
mutant_file.lost_log_bit_any_push := rtl/ptu_regfile.sv
mutant.lost_log_bit_any_push := s/\{log_push & ~log_accept, refusals_lost\}/{log_push, refusals_lost}/ or die
mutant_file.id_of_1_3 := rtl/ptu_regfile.sv
mutant.id_of_1_3 := s/32\x27h50540004/32\x27h50540003/ or die
mutant_file.marked_tail_joins := rtl/ptu_mshr.sv
mutant.marked_tail_joins := s/page_equal & tail & ~poison;/page_equal \& tail;/ or die
mutant_file.marked_head_waits := rtl/ptu_mshr.sv
mutant.marked_head_waits := s/tail\[head\] && !poison\[head\]/tail[head]/ or die
mutant_file.fault_chain_joins := rtl/ptu_bank.sv
mutant.fault_chain_joins := s/assign fault_served = served_lane && \(fb_mode == MODE_FAULT\) && !b3_hit;/assign fault_served = 1\x27b0;/ or die
mutant_file.free_entry_without_push := rtl/ptu_regfile.sv
mutant.free_entry_without_push := s/if \(free_push\) begin(\s*)free_entry\[free_tail\]/if (!(free_push)) begin$$1free_entry[free_tail]/ or die
mutant_file.frame_after_oldest := rtl/ptu_regfile.sv
mutant.frame_after_oldest := s/assign frame_base = free_entry\[free_head\];/assign frame_base = free_entry[free_head + 3\x27d1];/ or die

MUTANTS := fault_over_lock invalid_before_mark mark_only_valid round_no_wait departures_any_generation \
  release_holds_command epoch_kept release_not_restored log_not_restored delivered_at_once lost_clear_wins \
  lost_strobe_ignored lost_axi_reset_clears lost_log_bit_any_push id_of_1_3 marked_tail_joins marked_head_waits \
  fault_chain_joins free_entry_without_push frame_after_oldest
MUTANT_VERDICTS := $(foreach name,none $(MUTANTS),$(MUTANTS_DIR)/$(name)/verdict)

# LISTED SURVIVORS
# invalid_before_mark and mark_only_valid let a marked entry of an invalid record answer FAULT once its
# page is unlocked. The lock's drain waits for the entry's fill, and no input found so far leaves a
# target of it to answer after the unlock (doc/verification.rst, section Page locks and reset races).
# marked_head_waits only delays the retirement of a marked head while a lookup of its page is in B3.
# The lanes that could look the page up during that replay either hold targets of it, and take nothing
# new, or soon have every output slot taken by reads that wait for the new fill, so the delay stays a
# few cycles in every input tried. They stay listed as misses; the check fails if one of them is
# caught, so that the list stays true.
MUTANTS_SURVIVING := invalid_before_mark mark_only_valid marked_head_waits

# ONE COPY
# The copy "none" carries no mutation. The file list holds the cell and memory models, the copy's
# RTL, a timescale ahead of the bench, and the bench. Each run is one entry of the bench's plusargs,
# simulated from the project's root, where the bench reads its data.
$(MUTANTS_DIR)/%/verdict:
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp rtl/*.sv $(@D)/rtl/
	@$(if $(filter none,$*),true,perl -0pe '$(mutant.$*)' $(mutant_file.$*) > $(@D)/$(mutant_file.$*)) \
	  || { echo "$*: the mutation does not match $(mutant_file.$*)"; exit 1; }
	@$(if $(filter none,$*),diff -r rtl $(@D)/rtl > $(@D)/mutation.diff,diff -u $(mutant_file.$*) $(@D)/$(mutant_file.$*) > $(@D)/mutation.diff; \
	  test $$? -eq 1) || { echo "$*: the copy is not as intended"; exit 1; }
	@printf '`timescale 1ns/1ps\n' > $(@D)/timescale.v
	@$(PYTHON) -c 'import json, sys; \
	  copy, models, timescale, files, runs = sys.argv[1:]; d = json.load(open("design.json")); \
	  lines = open(models).read().split() + [copy + "/" + f if f.startswith("rtl/") else f for f in d["files"]] + [timescale] \
	    + d["bench"]["files"]; \
	  open(files, "w").write("\n".join(lines) + "\n"); \
	  open(runs, "w").write("\n".join(d["bench"]["plusargs"]) + "\n")' \
	  $(@D) $(MODEL_LIST) $(@D)/timescale.v $(@D)/files.f $(@D)/runs.txt
	@test $$(grep -c . $(@D)/runs.txt) -gt 0 || { echo "$*: the bench names no run"; exit 1; }
	@: > $(@D)/runs.rpt; while read -r args; do \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); log=$(@D)/run.$$name.log; \
	  timeout $(MUTANT_TIMEOUT) $(subst {top},ptu_tb,$(subst {files},$(@D)/files.f,$(SIM_COMMAND))) $$args \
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
ifneq ($(MUTANT_STEP),copies)
.PHONY: mutants
mutants: SIM_THREADS := 1
mutants: SIM_BUILD_THREADS := 1
mutants: $(MODEL_LIST)
	rm -rf $(MUTANTS_DIR)
	$(MAKE) --no-print-directory -f $(MUTANTS_MK) -j $(MUTANT_JOBS) MUTANT_STEP=copies \
	  MUTANTS_DIR=$(MUTANTS_DIR) MODEL_LIST=$(MODEL_LIST) \
	  SIM_COMMAND='$(SIM_COMMAND) $(SIM_BUILD_LIMIT) $(SIM_EPOCH_START)' $(MUTANT_VERDICTS)
	@cat $(MUTANT_VERDICTS) | tee $(MUTANTS_DIR)/summary.txt
	@grep -q '^none passes ' $(MUTANTS_DIR)/none/verdict || { echo "the bench does not pass without a mutant"; exit 1; }
	@missed=$$(cat $(filter-out %/none/verdict,$(MUTANT_VERDICTS)) | \
	  awk -v listed=' $(MUTANTS_SURVIVING) ' '$$2 != "caught" && index(listed, " " $$1 " ") == 0 { print $$1 " " $$2 }'); \
	  test -z "$$missed" || { echo "mutants not caught: $$missed"; exit 1; }
	@for name in $(MUTANTS_SURVIVING); do \
	  grep -q "^$$name survived " $(MUTANTS_DIR)/$$name/verdict || { echo "listed survivor $$name: $$(cat $(MUTANTS_DIR)/$$name/verdict)"; exit 1; }; \
	done
	@echo "$(words $(filter-out $(MUTANTS_SURVIVING),$(MUTANTS))) mutants caught, $(words $(MUTANTS_SURVIVING)) listed survivors ($(MUTANTS_SURVIVING)), the bench passes without one"
endif

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_MUTATION ?= 0
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# scenario 0 stands for the pipeline model, which has none
MODEL_RUNS := ptu_messages:1 ptu_messages:2 ptu_messages:3 ptu_pipeline:0

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; scenario=$${run##*:}; \
	  stem=$(MODEL_BUILD)/$$name.$$scenario.m$(MODEL_MUTATION); \
	  sed -e "s/^  SCENARIO: .*/  SCENARIO: $$scenario;/" \
	      -e "s/^  MUTATION: .*/  MUTATION: $(MODEL_MUTATION);/" \
	      $(MODEL_DIR)/$$name.m > $$stem.m || exit 1; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $$stem.c $$stem.m || exit 1; \
	  $(CC) $(MODEL_CFLAGS) -o $$stem $$stem.c -lpthread || exit 1; \
	  echo "model $$name scenario $$scenario mutation $(MODEL_MUTATION)"; \
	  start=$$(date +%s); \
	  if ./$$stem > $$stem.log 2>&1; then result=pass; else result=FAIL; fi; \
	  grep -h "states, " $$stem.log | tail -n 1; \
	  echo "  $$result in $$(( $$(date +%s) - start )) s, log $$stem.log"; \
	  if [ $$result = FAIL ]; then grep -h -A 2 "error trace for" $$stem.log | tail -n 1; exit 1; fi; \
	done

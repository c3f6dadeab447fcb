# RELEASE 1.1: FUNCTIONAL ECO ON THE DATABASE OF 1.0
# The patches in eco/eco1 apply to a copy of the sources in the build folder, and every later
# step reads that copy. 1.0's sources, scripts and database stay as they are.

ECO1_DIR ?= build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch)
ECO1_COPIED := design.json $(RTL_FILES) $(BENCH_FILES)
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO1_SRC)/design.json

$(ECO1_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_COPIED) $(ECO1_PATCHES) | cmp -s - $@ || sha256sum $(ECO1_COPIED) $(ECO1_PATCHES) > $@

# The copy's design.json names the copied files, so that sign-off reads the patched RTL and bench.
$(ECO1_SRC)/design.json: $(ECO1_DIR)/sources.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO1_SRC) -i $$(realpath $$patch) || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["model"] = prefix + d["model"]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO1_SRC)

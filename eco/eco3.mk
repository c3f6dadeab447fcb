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
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["model"] = prefix + d["model"]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO3_SRC)
$(ECO3_RTL_FILES): $(ECO3_SRC)/design.json

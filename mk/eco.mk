# Release 1.2: a metal-only change on release 1.1's final database
#
# rtl/, tb/ and tests/ stay as release 1.1 has them, so that the base rebuilds exactly. The RTL and
# test changes are patches in eco/, applied here to a copy.

ECO_COPY := build/patched
ECO_RTL_PATCHES := eco/rtl.patch
ECO_TEST_PATCHES := $(filter-out $(ECO_RTL_PATCHES),$(sort $(wildcard eco/*.patch)))
ECO_COPIED := rtl tb tests/unit design.json

.PHONY: patched patched-tests-on-base

# Copy $(2) applied to $(1). Only files whose content changed are written, so that an unchanged
# copy rebuilds nothing after it.
define eco_copy
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r --parents $(ECO_COPIED) $(1).new/
	for patch in $(2); do \
	    patch -d $(1).new -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) -c 'import json, sys; \
	    copy = sys.argv[1]; design = json.load(open(copy + ".new/design.json")); \
	    inside = lambda path: copy + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	    design["files"] = [inside(path) for path in design["files"]]; \
	    design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]; \
	    design["bench"]["inc"] = [inside(path) for path in design["bench"]["inc"]]; \
	    json.dump(design, open(copy + ".new/design.json", "w"), indent=2)' $(1)
	cd $(1).new && find . -type f | while read file; do \
	    cmp -s $$file ../$(notdir $(1))/$$file || { mkdir -p ../$(notdir $(1))/$$(dirname $$file); cp $$file ../$(notdir $(1))/$$file; }; \
	done
	rm -rf $(1).new
endef

patched: FORCE
	$(call eco_copy,$(ECO_COPY),$(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES))

# Release 1.1's RTL under the patched tests, where each new or changed check must fail
ECO_BASE_TESTS := build/patched_tests_on_base
patched-tests-on-base: FORCE
	$(call eco_copy,$(ECO_BASE_TESTS),$(ECO_TEST_PATCHES))

# Synthesis of the patched RTL
# The synthesis script swaps rtl/clock_gate.sv for the kit's gate by its path, so the copy's
# clock_gate.sv, which no patch touches, is named by its place in rtl/.
ECO_SYNTH_DIR := build/patched_synth
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_COPY)/design.json"))["files"]))')
ECO_NETLIST := $(ECO_SYNTH_DIR)/plane_setup.v

.PHONY: eco-synth
eco-synth: patched
	cmp -s rtl/clock_gate.sv $(ECO_COPY)/rtl/clock_gate.sv
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    RTL_FILES="$(subst $(ECO_COPY)/rtl/clock_gate.sv,rtl/clock_gate.sv,$(ECO_RTL_FILES))"

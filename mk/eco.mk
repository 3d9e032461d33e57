# Release 1.2: a metal-only change on release 1.1's final database
#
# rtl/, tb/ and tests/ stay as release 1.1 has them, so that the base rebuilds exactly. The RTL and
# test changes are patches in eco/, applied here to a copy.

ECO_COPY := build/patched
ECO_RTL_PATCHES := eco/rtl.patch
ECO_TEST_PATCHES := $(filter-out $(ECO_RTL_PATCHES),$(sort $(wildcard eco/*.patch)))
ECO_COPIED := rtl tb tests/unit tests/four_state design.json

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

# Base
# Release 1.1's views, rebuilt by the unchanged flow, against the checksums of its manifest
.PHONY: base-manifest
base-manifest: views
	$(PYTHON) scripts/compare_manifest.py release/1.1/MANIFEST.rst $(VIEWS_DIR) | tee build/base_manifest.log

# Metal-only ECO
# The patch joins spare gates into release 1.1's final database. The stage writes the database,
# DEF, netlist and SPEF in build/metal_eco, then lists the nets whose pins or wires differ from
# the start.
METAL_ECO_DIR := build/metal_eco
METAL_ECO_ODB := $(METAL_ECO_DIR)/plane_setup.odb
METAL_ECO_PATCH := eco/release_1_2.eco
METAL_ECO_GDS := build/metal_eco_gds/plane_setup.gds
METAL_ECO_VIEWS := build/metal_eco_views

.PHONY: metal-eco eco-gds eco-views eco-checks eco-checks-damaged eco-clock-report eco-check-views eco-signoff

metal-eco: $(METAL_ECO_ODB)
$(METAL_ECO_ODB): $(FINAL_ODB) $(METAL_ECO_PATCH) flow/metal_eco.tcl scripts/def_net_diff.py
	rm -rf $(METAL_ECO_DIR)
	mkdir -p $(METAL_ECO_DIR)
	METAL_ECO_DIR=$(METAL_ECO_DIR) METAL_ECO_PATCH=$(METAL_ECO_PATCH) $(BACKEND_TIME) $(BACKEND_OPENROAD) \
	    flow/metal_eco.tcl > $(METAL_ECO_DIR)/metal_eco.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(METAL_ECO_DIR)/metal_eco.log; exit 1; }
	$(PYTHON) scripts/def_net_diff.py $(FINAL_DIR)/plane_setup.def $(METAL_ECO_DIR)/plane_setup.def \
	    $(METAL_ECO_DIR)/moved_pins.txt > $(METAL_ECO_DIR)/nets_rerouted.txt || { rm -f $@; exit 1; }
	tail -n 1 $(METAL_ECO_DIR)/nets_rerouted.txt >> $(METAL_ECO_DIR)/metal_eco.rpt
	cat $(METAL_ECO_DIR)/metal_eco.rpt

# GDS, and the layers that differ from release 1.1's GDS
METAL_ECO_MASKS := $(dir $(METAL_ECO_GDS))mask_list.txt
eco-gds: $(METAL_ECO_GDS) $(METAL_ECO_MASKS)
$(METAL_ECO_GDS): $(METAL_ECO_ODB) flow/gds.py
	mkdir -p $(@D)
	$(BACKEND_TIME) $(PYTHON_EXE) flow/gds.py $(METAL_ECO_DIR)/plane_setup.def $@ > $(@D)/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(@D)/gds.log; exit 1; }

$(METAL_ECO_MASKS): $(METAL_ECO_GDS) $(GDS) scripts/mask_list.py
	$(BACKEND_TIME) $(PYTHON_EXE) scripts/mask_list.py $(GDS) $(METAL_ECO_GDS) > $@.new 2> $(@D)/mask_list.log \
	    || { cat $@.new; tail -n 20 $(@D)/mask_list.log; exit 1; }
	mv $@.new $@
	tail -n 3 $@

# The abstract must equal release 1.1's to the byte.
eco-views: $(METAL_ECO_VIEWS)/plane_setup.gds
$(METAL_ECO_VIEWS)/plane_setup.gds: $(METAL_ECO_GDS) flow/views.tcl
	$(call write_views,$(METAL_ECO_VIEWS),$(METAL_ECO_DIR),$(METAL_ECO_GDS))
	cmp release/1.1/plane_setup.lef $(METAL_ECO_VIEWS)/plane_setup.lef || { rm -f $@; exit 1; }
	echo "abstract equal to release 1.1's"

# The project's checks, the clock report and the views' checks on the patched database
ECO_CHECKS_ARGS = CHECKS_DATABASE=$(METAL_ECO_ODB) CHECKS_SPARE_PATCH=$(METAL_ECO_PATCH) \
	FOUR_STATE_ARGS="--design $(ECO_COPY)/design.json"

eco-checks: patched
	$(MAKE) --no-print-directory checks $(ECO_CHECKS_ARGS)

eco-clock-report:
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_FINAL=$(METAL_ECO_ODB)

eco-check-views:
	$(MAKE) --no-print-directory check-views FINAL_DIR=$(METAL_ECO_DIR) VIEWS_DIR=$(METAL_ECO_VIEWS)

# The spare-cell check must fail on a copy of the patched database with one patched input moved to
# another spare's net
eco-checks-damaged:
	test -f $(METAL_ECO_ODB) || { echo "FAIL: $(METAL_ECO_ODB) is missing"; exit 1; }
	mkdir -p $(CHECKS_DAMAGED)
	printf '%s\n' "read_db $(METAL_ECO_ODB)" "source scripts/damage_patch.tcl" \
	    "write_db $(CHECKS_DAMAGED)/patch_wrong.odb" \
	    | SPARE_PATCH=$(METAL_ECO_PATCH) $(CHECKS_OPENROAD) /dev/stdin > $(CHECKS_DAMAGED)/patch_wrong.log
	grep "^moved " $(CHECKS_DAMAGED)/patch_wrong.log
	CHECK_INPUT=$(CHECKS_DAMAGED)/patch_wrong.odb SPARE_LIST=$(CHECKS_SPARES) SPARE_PATCH=$(METAL_ECO_PATCH) \
	    $(CHECKS_OPENROAD) scripts/check_spares.tcl | grep -v "^\[" | tee $(CHECKS_DAMAGED)/spare_patch.log || true
	grep -q "^WRONG " $(CHECKS_DAMAGED)/spare_patch.log && grep -q "^FAIL" $(CHECKS_DAMAGED)/spare_patch.log

# Sign-off of release 1.2
ECO_SIGNOFF_CONFIG := signoff/plane_setup_eco.toml
ECO_SIGNOFF_OUT := build/signoff/plane_setup_eco
eco-signoff: patched eco-synth eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# What the snapshot register and the two read-data bits read in the synthesized netlists of
# release 1.1's RTL and of the patched copy
.PHONY: eco-cones
eco-cones: synth eco-synth
	$(PYTHON) scripts/netlist_cone.py --compare $(NETLIST) $(ECO_NETLIST) 'u_csr_ahb.snapshot_busy_reg/D' \
	    'u_csr_ahb.ahb_rdata[0]_reg/D' 'u_csr_ahb.ahb_rdata[1]_reg/D' > eco/netlist_cones.txt
	cat eco/netlist_cones.txt

# Release folder of release 1.2: the abstract, timing models and mode SDCs of the patched views,
# the spares left and the spares used, the mask list and the nets routed again, with a manifest
ECO_RELEASE_DIR := release/1.2
ECO_RELEASE_COMMITTED = $(subst $(VIEWS_DIR),$(METAL_ECO_VIEWS),$(RELEASE_COMMITTED))
ECO_RELEASE_BUILT = $(subst $(VIEWS_DIR),$(METAL_ECO_VIEWS),$(RELEASE_BUILT))

.PHONY: eco-release
eco-release:
	mkdir -p $(ECO_RELEASE_DIR)
	VIEWS_TARGET="make eco-views" RELEASE_TARGET="make eco-release" \
	    $(PYTHON) scripts/release_manifest.py $(ECO_RELEASE_DIR) $(ECO_RELEASE_COMMITTED) -- $(ECO_RELEASE_BUILT)
	cp $(ECO_RELEASE_COMMITTED) $(ECO_RELEASE_DIR)/
	cmp release/1.1/plane_setup.lef $(ECO_RELEASE_DIR)/plane_setup.lef
	{ echo "# Generated by make eco-release from $(METAL_ECO_DIR)/moved_pins.txt: spare pin, net before, net after"; \
	  grep '^spare_' $(METAL_ECO_DIR)/moved_pins.txt; } > $(ECO_RELEASE_DIR)/spare_cells_used.txt
	{ echo "# Generated by make eco-release from $(CHECKS_DIR)/spare_places.txt: spares that the patch leaves on their ties"; \
	  grep -v '^#' $(CHECKS_DIR)/spare_places.txt | grep -v -F -f <(grep '^spare_' $(METAL_ECO_DIR)/moved_pins.txt \
	      | sed 's#/.*##' | sort -u | sed 's/$$/ /'); } > $(ECO_RELEASE_DIR)/spare_cells_left.txt
	{ echo "# Generated by make eco-release from scripts/mask_list.py against release 1.1's GDS"; \
	  cat $(METAL_ECO_MASKS); } > $(ECO_RELEASE_DIR)/mask_list.txt
	cp $(METAL_ECO_DIR)/nets_rerouted.txt $(ECO_RELEASE_DIR)/nets_rerouted.txt
	ls -l $(ECO_RELEASE_DIR)

# The comparison must fail against release 1.0's manifest
.PHONY: base-manifest-damaged
base-manifest-damaged:
	! $(PYTHON) scripts/compare_manifest.py release/1.0/MANIFEST.rst $(VIEWS_DIR) > build/base_manifest_damaged.log
	tail -n 1 build/base_manifest_damaged.log

# Hand-off views of the final database and their checks

VIEW_MODES := func shift

.PHONY: views

# Views in $(1) of the final database, DEF and SPEF in $(2), with the GDS $(3)
# One session for each corner, because a timing model written with several corners loaded
# takes the slow clock-to-output for every corner
define write_views
	mkdir -p $(1)
	for corner in $(VIEW_CORNERS); do \
	    VIEWS_DIR=$(1) VIEWS_FINAL_DIR=$(2) VIEW_CORNER=$$corner $(BACKEND_OPENROAD) flow/views.tcl > $(1)/views_$$corner.log 2>&1 \
	        || { tail -n 20 $(1)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEWS_DIR=$(1) VIEWS_FINAL_DIR=$(2) VIEW_MODE=$$mode $(BACKEND_OPENROAD) flow/views.tcl > $(1)/views_$$mode.log 2>&1 \
	        || { tail -n 20 $(1)/views_$$mode.log; exit 1; }; \
	done
	cp $(3) $(1)/plane_setup.gds
	ls -l $(1)
endef

views: $(FINAL_ODB) $(GDS) flow/views.tcl
	$(call write_views,$(VIEWS_DIR),$(FINAL_DIR),$(GDS))

# Checks of the views against the final database
VIEWS_CHECKS := $(CHECKS_DIR)/views
VIEWS_CHECK_CORNERS := slow typical fast
VIEWS_TOP := $(VIEWS_CHECKS)/plane_setup_top.v

.PHONY: check-views check-views-damaged check-views-pins check-views-pins-damaged check-views-timing \
	check-views-timing-damaged check-views-load check-views-load-damaged

check-views:
	status=0; \
	for check in pins timing load; do \
	    $(MAKE) --no-print-directory check-views-$$check || status=1; \
	done; \
	exit $$status

check-views-damaged:
	status=0; \
	for check in pins timing load; do \
	    $(MAKE) --no-print-directory check-views-$$check-damaged || status=1; \
	done; \
	exit $$status

$(VIEWS_TOP): $(VIEWS_DIR)/plane_setup.v tests/views/wrapper.py
	mkdir -p $(@D)
	$(PYTHON) tests/views/wrapper.py $< $@

# Abstract pins
check-views-pins:
	mkdir -p $(VIEWS_CHECKS)
	CHECK_DATABASE=$(FINAL_ODB) CHECK_LEF=$(VIEWS_DIR)/plane_setup.lef $(CHECKS_OPENROAD) scripts/check_views_pins.tcl \
	    | grep -v "^\[" | tee $(VIEWS_CHECKS)/pins.log
	grep -q "^PASS" $(VIEWS_CHECKS)/pins.log

# Abstracts with vtx_valid one M4 track off its place, and without the VSS pin, must each fail
check-views-pins-damaged:
	test -f $(VIEWS_DIR)/plane_setup.lef || { echo "FAIL: $(VIEWS_DIR)/plane_setup.lef is missing"; exit 1; }
	mkdir -p $(CHECKS_DAMAGED)
	awk '/^  PIN vtx_valid$$/ { moving = 1 } moving && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; moving = 0 } { print }' \
	    $(VIEWS_DIR)/plane_setup.lef > $(CHECKS_DAMAGED)/abstract_moved.lef
	sed '/^  PIN VSS$$/,/^  END VSS$$/d' $(VIEWS_DIR)/plane_setup.lef > $(CHECKS_DAMAGED)/abstract_no_vss.lef
	status=0; \
	for damage in moved no_vss; do \
	    if cmp -s $(VIEWS_DIR)/plane_setup.lef $(CHECKS_DAMAGED)/abstract_$$damage.lef; then \
	        echo "FAIL: the $$damage damage changed nothing"; status=1; continue; \
	    fi; \
	    CHECK_DATABASE=$(FINAL_ODB) CHECK_LEF=$(CHECKS_DAMAGED)/abstract_$$damage.lef $(CHECKS_OPENROAD) \
	        scripts/check_views_pins.tcl > $(CHECKS_DAMAGED)/pins_$$damage.log || true; \
	    grep -m 3 "^FAIL" $(CHECKS_DAMAGED)/pins_$$damage.log || true; \
	    grep -q "^FAIL check_views_pins" $(CHECKS_DAMAGED)/pins_$$damage.log || status=1; \
	done; \
	exit $$status

# Timing models against flat timing
# The flat side reads the database, its SPEF and the functional SDC, and writes the same port
# budgets for a top level that holds the block as one cell.
check-views-timing: $(VIEWS_TOP)
	status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_OUT=$(VIEWS_CHECKS)/timing CHECK_DATABASE=$(FINAL_ODB) \
	        CHECK_SPEF=$(FINAL_DIR)/plane_setup.spef $(CHECKS_OPENROAD) scripts/check_views_timing_flat.tcl \
	        > $(VIEWS_CHECKS)/timing_flat_$$corner.log 2>&1 \
	        || { tail -n 5 $(VIEWS_CHECKS)/timing_flat_$$corner.log; echo "FAIL check_views_timing $$corner: flat run"; exit 1; }; \
	    CHECK_CORNER=$$corner CHECK_OUT=$(VIEWS_CHECKS)/timing CHECK_MODEL=$(VIEWS_DIR)/plane_setup_$$corner.lib \
	        CHECK_TOP=$(VIEWS_TOP) sta -no_init -no_splash -exit scripts/check_views_timing.tcl \
	        2>&1 | grep -v "^\[\|^Warning" | tee $(VIEWS_CHECKS)/timing_$$corner.log || true; \
	    grep -q "^PASS" $(VIEWS_CHECKS)/timing_$$corner.log || status=1; \
	done; \
	exit $$status

# The fast model read as the slow one must fail; it reuses the slow flat run of check-views-timing
check-views-timing-damaged: $(VIEWS_TOP)
	test -f $(VIEWS_CHECKS)/timing/flat_slow.txt || { echo "FAIL: run make check-views-timing first"; exit 1; }
	mkdir -p $(CHECKS_DAMAGED)
	CHECK_CORNER=slow CHECK_OUT=$(VIEWS_CHECKS)/timing CHECK_MODEL=$(VIEWS_DIR)/plane_setup_fast.lib \
	    CHECK_REPORT=$(CHECKS_DAMAGED)/timing_wrong_corner_ports.txt CHECK_TOP=$(VIEWS_TOP) sta -no_init -no_splash -exit scripts/check_views_timing.tcl \
	    2>&1 | grep -E "^(PASS|FAIL)" | tail -n 3 | tee $(CHECKS_DAMAGED)/timing_wrong_corner.log || true
	grep -q "^FAIL check_views_timing" $(CHECKS_DAMAGED)/timing_wrong_corner.log

# Abstract and model at a top level
check-views-load: $(VIEWS_TOP)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    scripts/check_views_load.sh $(VIEWS_DIR)/plane_setup.lef $(VIEWS_DIR)/plane_setup_$$corner.lib $(VIEWS_TOP) \
	        $(VIEWS_CHECKS)/load_$$corner.log || status=1; \
	done; \
	exit $$status

# An abstract with the VDD pin on M8, which the seven-layer stack lacks, and one with vtx_valid renamed
# must each fail
check-views-load-damaged: $(VIEWS_TOP)
	test -f $(VIEWS_DIR)/plane_setup.lef || { echo "FAIL: $(VIEWS_DIR)/plane_setup.lef is missing"; exit 1; }
	mkdir -p $(CHECKS_DAMAGED)
	sed '/^  PIN VDD$$/,/^  END VDD$$/ s/LAYER M7 ;/LAYER M8 ;/' $(VIEWS_DIR)/plane_setup.lef > $(CHECKS_DAMAGED)/abstract_m8.lef
	sed 's/^\(  PIN\|  END\) vtx_valid$$/\1 vtx_valid_in/' $(VIEWS_DIR)/plane_setup.lef > $(CHECKS_DAMAGED)/abstract_renamed.lef
	status=0; \
	for damage in m8 renamed; do \
	    if cmp -s $(VIEWS_DIR)/plane_setup.lef $(CHECKS_DAMAGED)/abstract_$$damage.lef; then \
	        echo "FAIL: the $$damage damage changed nothing"; status=1; continue; \
	    fi; \
	    ! scripts/check_views_load.sh $(CHECKS_DAMAGED)/abstract_$$damage.lef $(VIEWS_DIR)/plane_setup_typical.lib \
	        $(VIEWS_TOP) $(CHECKS_DAMAGED)/load_$$damage.log || status=1; \
	done; \
	exit $$status

# Release folder: the abstract, timing models, mode SDCs and the spare cells' places are copied in,
# and the manifest gives every view with its checksum and the commit that made it. The GDS,
# netlists and SPEF stay out of the repository and are given by checksum. SECOND_VIEWS names the
# views folder of a second build of the same commit, whose checksums the manifest then compares.
RELEASE ?= 1.3
RELEASE_DIR := release/$(RELEASE)
RELEASE_COMMITTED := $(VIEWS_DIR)/plane_setup.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/plane_setup_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/plane_setup_$(mode).sdc)
RELEASE_BUILT := $(VIEWS_DIR)/plane_setup.gds $(VIEWS_DIR)/plane_setup.v $(VIEWS_DIR)/plane_setup_physical.v \
	$(VIEWS_DIR)/plane_setup.spef

.PHONY: release
release:
	mkdir -p $(RELEASE_DIR)
	python3 scripts/release_manifest.py $(RELEASE_DIR) $(RELEASE_COMMITTED) -- $(RELEASE_BUILT)
	cp $(RELEASE_COMMITTED) $(RELEASE_DIR)/
	cp $(CHECKS_DIR)/spare_places.txt $(RELEASE_DIR)/spare_cells.txt

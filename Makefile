# plane_setup build

# The lane count defaults to the RTL top's parameter
RTL_LANES := $(shell sed -n 's/^ *parameter int LANES = \([0-9]\).*/\1/p' rtl/plane_setup.sv)
LANES ?= $(RTL_LANES)
THREADS ?= 4
export LANES THREADS

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3

BUILD := build
KIT := $(BUILD)/kit
SYNTH_DIR ?= $(BUILD)/synth
EARLY_DIR := $(BUILD)/signoff_early
SIGNOFF_CONFIG := signoff/plane_setup.toml
export SYNTH_DIR

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

NETLIST := $(SYNTH_DIR)/plane_setup.v
KIT_LEF := $(KIT)/asap7_tech_7m.lef

.PHONY: all kit synth early check-placed ci clean FORCE
all: synth

-include mk/*.mk

# Kit
# The set-up runs again only when its scripts' content changes, and it writes into a scratch folder
# from which only changed files are copied, so an edit that leaves the kit alike rebuilds nothing.
kit: $(KIT_LEF)
$(KIT)/inputs: FORCE
	mkdir -p $(@D)
	cat flow/setup_kit.tcl flow/settings.tcl | md5sum | cmp -s - $@ || cat flow/setup_kit.tcl flow/settings.tcl | md5sum > $@

$(KIT_LEF): $(KIT)/inputs
	rm -rf $(KIT)/new
	mkdir -p $(KIT)/new
	KIT_PLATFORM=$(KIT_PLATFORM) KIT_DIR=$(KIT)/new openroad -exit -no_init -no_splash -threads 1 \
	    -log $(KIT)/setup_kit.log flow/setup_kit.tcl
	cd $(KIT)/new && find . -type f | while read file; do \
	    cmp -s $$file ../$$file || { mkdir -p ../$$(dirname $$file); cp $$file ../$$file; }; \
	done
	rm -rf $(KIT)/new
	touch -r $(KIT_LEF) $(KIT)/inputs

# Synthesis
synth: $(NETLIST) $(SYNTH_DIR)/cells_by_module.txt

# Rewritten only when a parameter changes, so a new LANES rebuilds the netlist
$(SYNTH_DIR)/parameters: FORCE
	mkdir -p $(@D)
	echo "LANES=$(LANES)" | cmp -s - $@ || echo "LANES=$(LANES)" > $@

# Synthesis runs again only when the content of its inputs changes, and a netlist equal to the last
# one keeps its date, so that an assertion or a comment in the RTL rebuilds nothing after it.
SYNTH_INPUTS = $(SYNTH_DIR)/parameters $(KIT_LEF) flow/synth.tcl flow/clock_gate_icg.v flow/settings.tcl \
	$(RTL_FILES) $(wildcard design.json)
$(SYNTH_DIR)/inputs: $(SYNTH_DIR)/parameters $(KIT_LEF) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	cat $(SYNTH_INPUTS) | md5sum | cmp -s - $@ || cat $(SYNTH_INPUTS) | md5sum > $@

$(NETLIST): $(SYNTH_DIR)/inputs
	mkdir -p $(SYNTH_DIR)
	if [ -f $@ ]; then cp -p $@ $@.last; fi
	/usr/bin/time -f "synthesis: %e s, %M kB" yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	if [ -f $@.last ] && cmp -s $@.last $@; then touch -r $@.last $@; echo "netlist unchanged"; fi
	rm -f $@.last
	touch -r $@ $(SYNTH_DIR)/inputs

$(SYNTH_DIR)/cells_by_module.txt: $(NETLIST) flow/synth_report.tcl constraints/plane_setup_func.sdc
	openroad -exit -no_init -no_splash -threads $(THREADS) -log $(SYNTH_DIR)/synth_report.log flow/synth_report.tcl > /dev/null
	cat $@

# Early sign-off, on the placed database once there is one
early: $(NETLIST)
	database=$(NETLIST); if [ -f "$(PLACE_ODB)" ]; then database=$(PLACE_ODB); fi; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $$database --out $(EARLY_DIR)

# Constraints, macros and supplies of the placed database, in both modes
check-placed: $(PLACE_ODB)
	for mode in func shift; do \
	    MODE=$$mode PLACED_ODB=$(PLACE_ODB) openroad -exit -no_init -no_splash -threads $(THREADS) \
	        -log $(dir $(PLACE_ODB))check_placed_$$mode.log flow/check_placed.tcl > /dev/null \
	        || { grep -v STA-1212 $(dir $(PLACE_ODB))check_placed_$$mode.log | tail -n 20; exit 1; }; \
	done

# Checks of every landing, through global placement
ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage
	$(MAKE) place PLACE_TIMING_DRIVEN=0
	$(MAKE) check-placed PLACE_TIMING_DRIVEN=0
	$(MAKE) early PLACE_TIMING_DRIVEN=0
	$(MAKE) check-floorplan PLACE_TIMING_DRIVEN=0
	$(MAKE) check-floorplan-damaged PLACE_TIMING_DRIVEN=0

clean:
	rm -rf $(SYNTH_DIR) $(EARLY_DIR)

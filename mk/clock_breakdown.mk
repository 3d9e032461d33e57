# Clock breakdown of a build folder: hold cells, group arrivals, layer RC and the level under each gate
# BREAKDOWN_BUILD names the build folder, which is only read. BREAKDOWN_FINAL defaults to its metal ECO
# database, the final one of release 1.2.

BREAKDOWN_BUILD ?= build
BREAKDOWN_FINAL ?= $(BREAKDOWN_BUILD)/metal_eco/plane_setup.odb
BREAKDOWN_OUT ?= build/breakdown/clock
BREAKDOWN_OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
BREAKDOWN_TIME := /usr/bin/time -f "%e s, %M kB"
BREAKDOWN_ENV = BREAKDOWN_BUILD=$(BREAKDOWN_BUILD) BREAKDOWN_FINAL=$(BREAKDOWN_FINAL) BREAKDOWN_OUT=$(BREAKDOWN_OUT)

# The per-mode and per-model targets are pattern rules, which make skips for phony targets.
.PHONY: clock-breakdown breakdown-kit hold-breakdown hold-stages group-arrivals layer-rc gate-levels

clock-breakdown: hold-breakdown group-arrivals layer-rc gate-levels

# The scripts read the liberty and RC files of this checkout's kit, so the build's kit must match it.
breakdown-kit:
	test -f $(BREAKDOWN_BUILD)/kit/inputs || { echo "FAIL: $(BREAKDOWN_BUILD)/kit/inputs is missing"; exit 1; }
	cmp -s $(BREAKDOWN_BUILD)/kit/inputs $(KIT)/inputs || { echo "FAIL: the kit of $(BREAKDOWN_BUILD) differs from $(KIT)"; exit 1; }
	mkdir -p $(BREAKDOWN_OUT)

# One run of a breakdown script, its log kept beside its results
# $(1) log name, $(2) script, $(3) settings
define breakdown_run
	$(BREAKDOWN_ENV) $(3) $(BREAKDOWN_TIME) $(BREAKDOWN_OPENROAD) $(2) > $(BREAKDOWN_OUT)/$(1).log 2>&1 \
	    || { grep -h "^FAIL" $(BREAKDOWN_OUT)/$(1).log || tail -n 5 $(BREAKDOWN_OUT)/$(1).log; exit 1; }
	grep -h -e "written to" -e ' s, .* kB$$' $(BREAKDOWN_OUT)/$(1).log
endef

# Hold cells by stage, then by the class of their worst hold path at FF in each mode
# shift_open is shift mode with scan_en held high at the registers, where OpenSTA lets the clock
# through the gates (scripts/hold_breakdown.tcl). The three path runs can go two at a time (make -j2).
BREAKDOWN_HOLD_MODES := func shift shift_open

hold-breakdown: hold-stages $(addprefix hold-paths-,$(BREAKDOWN_HOLD_MODES))
	$(call breakdown_run,hold_modes,scripts/hold_breakdown.tcl,HOLD_STEP=modes)
	cat $(BREAKDOWN_OUT)/hold_stages.txt $(foreach mode,$(BREAKDOWN_HOLD_MODES),$(BREAKDOWN_OUT)/hold_classes_$(mode).txt) \
	    $(BREAKDOWN_OUT)/hold_modes.txt

hold-stages: breakdown-kit
	$(call breakdown_run,hold_stages,scripts/hold_breakdown.tcl,HOLD_STEP=stages)

hold-paths-%: breakdown-kit
	$(call breakdown_run,hold_paths_$*,scripts/hold_breakdown.tcl,HOLD_STEP=paths HOLD_MODE=$*)

# Group means on the tree stage's database under its own and the clock report's wire models, and on
# the final database with its extraction
BREAKDOWN_GROUP_MODELS := tree platform extracted

group-arrivals: $(addprefix group-arrivals-,$(BREAKDOWN_GROUP_MODELS))
	$(call breakdown_run,groups_compare,scripts/group_arrivals.tcl,GROUP_MODEL=compare)
	cat $(BREAKDOWN_OUT)/group_summary.txt

group-arrivals-%: breakdown-kit
	$(call breakdown_run,groups_$*,scripts/group_arrivals.tcl,GROUP_MODEL=$*)

# Wires per layer from the database, then the fit against its SPEF
layer-rc: breakdown-kit
	$(call breakdown_run,layer_wires,scripts/layer_rc.tcl,)
	test -f $(basename $(BREAKDOWN_FINAL)).spef || { echo "FAIL: $(basename $(BREAKDOWN_FINAL)).spef is missing"; exit 1; }
	$(BREAKDOWN_TIME) $(or $(PYTHON),python3) scripts/layer_rc.py $(BREAKDOWN_OUT)/layer_wires.txt $(BREAKDOWN_OUT)/layer_rc_flow.txt \
	    $(basename $(BREAKDOWN_FINAL)).spef $(BREAKDOWN_OUT)/layer_rc.txt
	cat $(BREAKDOWN_OUT)/layer_rc.txt

gate-levels: breakdown-kit
	$(call breakdown_run,gate_levels,scripts/gate_levels.tcl,)
	cat $(BREAKDOWN_OUT)/gate_summary.txt

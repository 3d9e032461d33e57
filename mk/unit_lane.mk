# Setup lane unit testbench, lint and quick synthesis (make -f mk/unit_lane.mk)

LANE_BUILD := build/lane
LANE_TESTS := tests/unit/setup_lane
LANE_RTL := rtl/setup_lane.sv rtl/operand_file.sv rtl/clock_gate.sv rtl/fp_fma.sv rtl/fp_fma_adder.sv
LANE_CONFIGS := l4_lane1 l3_lane2 l3_lane0 l5_lane4
LANE_THREADS := 4

l4_lane1_PARAMETERS := -GLANES=4 -GLANE=1
l3_lane2_PARAMETERS := -GLANES=3 -GLANE=2
l3_lane0_PARAMETERS := -GLANES=3 -GLANE=0
l5_lane4_PARAMETERS := -GLANES=5 -GLANE=4

comma := ,
LANE_RUNS := mixed,ready=100 mixed,ready=60 mixed,ready=25 mixed,hold=150 workload,ready=70 workload,const_delay=85

.PHONY: unit_lane unit_lane_icarus unit_lane_lint unit_lane_synth
unit_lane: $(foreach config,$(LANE_CONFIGS),$(foreach run,$(LANE_RUNS),$(LANE_BUILD)/$(config)/$(run).log))

# Cases
$(LANE_BUILD)/cases/%/count.hex: $(LANE_TESTS)/gen_lane_cases.py model/plane_setup_model.py model/fp32.py model/gen_cases.py
	python3 $(LANE_TESTS)/gen_lane_cases.py $* $(LANE_BUILD)/cases/$*

# Testbench binaries
$(LANE_BUILD)/%/Vsetup_lane_tb: $(LANE_RTL) $(LANE_TESTS)/setup_lane_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(LANE_THREADS) --top-module setup_lane_tb \
	  $($*_PARAMETERS) --Mdir $(LANE_BUILD)/$* -o Vsetup_lane_tb \
	  $(LANE_RTL) $(LANE_TESTS)/setup_lane_tb.sv > $(LANE_BUILD)/$*.build.log 2>&1

# Runs, named set,plusarg
.SECONDEXPANSION:
$(LANE_BUILD)/%.log: $(LANE_BUILD)/$$(firstword $$(subst /, ,$$*))/Vsetup_lane_tb \
                     $(LANE_BUILD)/cases/$$(firstword $$(subst $$(comma), ,$$(notdir $$*)))/count.hex
	@$< +cases=$(LANE_BUILD)/cases/$(firstword $(subst $(comma), ,$(notdir $*))) \
	  +$(lastword $(subst $(comma), ,$(notdir $*))) > $@.tmp 2>&1; status=$$?; mv $@.tmp $@; \
	  grep -q "^BENCH PASS" $@ && ! grep -q "BENCH FAIL\|%Error\|Assertion" $@ && test $$status -eq 0 \
	  || { echo "FAIL $@"; grep -m5 "ERROR\|%Error\|BENCH" $@; exit 1; }

# Four-state run, so that an unknown control output shows
unit_lane_icarus: $(LANE_BUILD)/cases/mixed/count.hex
	mkdir -p $(LANE_BUILD)/icarus
	for config in "4 1" "3 2"; do \
	  set -- $$config; \
	  iverilog -g2012 -o $(LANE_BUILD)/icarus/lanes$$1.vvp -s setup_lane_tb -P setup_lane_tb.LANES=$$1 -P setup_lane_tb.LANE=$$2 \
	    $(LANE_RTL) $(LANE_TESTS)/setup_lane_tb.sv 2> $(LANE_BUILD)/icarus/lanes$$1.build.log || exit 1; \
	  vvp -n $(LANE_BUILD)/icarus/lanes$$1.vvp +cases=$(LANE_BUILD)/cases/mixed +ready=60 +hold=100 > $(LANE_BUILD)/icarus/lanes$$1.log 2>&1; \
	  grep -q "^BENCH PASS" $(LANE_BUILD)/icarus/lanes$$1.log && ! grep -q "BENCH FAIL" $(LANE_BUILD)/icarus/lanes$$1.log \
	    || { echo "FAIL $(LANE_BUILD)/icarus/lanes$$1.log"; exit 1; }; \
	done

# Lint at every lane count
unit_lane_lint:
	for lanes in 3 4 5; do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -GLANES=$$lanes -GLANE=$$((lanes - 1)) \
	    --top-module setup_lane $(LANE_RTL) || exit 1; \
	done

# Generic cell count per module
unit_lane_synth:
	mkdir -p $(LANE_BUILD)/synth
	for lanes in 3 4; do \
	  yosys -q -l $(LANE_BUILD)/synth/lanes$$lanes.log -p "read_slang --keep-hierarchy -G LANES=$$lanes -G LANE=0 --top setup_lane $(LANE_RTL); \
	    hierarchy -top setup_lane; chformal -remove; synth -top setup_lane; stat" || exit 1; \
	done

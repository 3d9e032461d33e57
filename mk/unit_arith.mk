# Unit testbenches, lint and a quick timing check of fp_fma and triangle_constants

ARITH_OUT := build/arith
ARITH_FMA_RTL := rtl/fp_fma_adder.sv rtl/fp_fma.sv
ARITH_CONSTANTS_RTL := $(ARITH_FMA_RTL) rtl/recip_seed_rom.sv rtl/clock_gate.sv rtl/triangle_constants.sv
ARITH_FMA_BENCH := tests/unit/fp_fma/fp_fma_tb.sv
ARITH_CONSTANTS_BENCH := tests/unit/triangle_constants/triangle_constants_tb.sv
ARITH_VECTORS := tests/cases/fma_vectors.hex
ARITH_CASES := $(ARITH_OUT)/constants_cases.hex
ARITH_LINT := verilator --lint-only --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL

.PHONY: unit-arith unit-fp-fma unit-fp-fma-fault unit-fp-fma-far-addend unit-fp-fma-sticky-fault unit-triangle-constants unit-triangle-constants-lanes unit-triangle-constants-fault lint-arith timing-fp-fma timing-triangle-constants

unit-arith: lint-arith unit-fp-fma unit-fp-fma-fault unit-fp-fma-far-addend unit-fp-fma-sticky-fault unit-triangle-constants unit-triangle-constants-lanes unit-triangle-constants-fault

lint-arith:
	$(ARITH_LINT) --top-module fp_fma $(ARITH_FMA_RTL)
	$(ARITH_LINT) --top-module triangle_constants $(ARITH_CONSTANTS_RTL)

# fp_fma against the model's vectors
$(ARITH_OUT)/fp_fma/fp_fma_tb: $(ARITH_FMA_RTL) $(ARITH_FMA_BENCH)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps --assert -j 4 --top-module fp_fma_tb --Mdir $(@D) -o fp_fma_tb $(ARITH_FMA_RTL) $(ARITH_FMA_BENCH)

unit-fp-fma: $(ARITH_OUT)/fp_fma/fp_fma_tb $(ARITH_VECTORS)
	$< +vectors=$(ARITH_VECTORS) | tee $(ARITH_OUT)/fp_fma.log
	grep -qx "BENCH PASS" $(ARITH_OUT)/fp_fma.log

# One expected result bit flipped must make the bench fail
unit-fp-fma-fault: $(ARITH_OUT)/fp_fma/fp_fma_tb $(ARITH_VECTORS)
	python3 tests/unit/fp_fma/flip_bit.py $(ARITH_VECTORS) $(ARITH_OUT)/fma_vectors_fault.hex
	! $< +vectors=$(ARITH_OUT)/fma_vectors_fault.hex > $(ARITH_OUT)/fp_fma_fault.log 2>&1
	grep -q "BENCH FAIL" $(ARITH_OUT)/fp_fma_fault.log
	grep "mismatch" $(ARITH_OUT)/fp_fma_fault.log

# Constrained-random products on and near rounding ties with the addend below the window, one file per seed
ARITH_FAR_SEEDS := 1 2 3 4
ARITH_FAR_COUNT := 5000

unit-fp-fma-far-addend: $(ARITH_OUT)/fp_fma/fp_fma_tb model/gen_fma_vectors.py model/fma_cases.py model/fp32.py
	for seed in $(ARITH_FAR_SEEDS); do \
	  python3 model/gen_fma_vectors.py --kind "far addend" --seed $$seed --count $(ARITH_FAR_COUNT) \
	    --output $(ARITH_OUT)/far_addend_$$seed.hex || exit 1; \
	  $< +vectors=$(ARITH_OUT)/far_addend_$$seed.hex > $(ARITH_OUT)/fp_fma_far_addend_$$seed.log 2>&1; \
	  grep -qx "BENCH PASS" $(ARITH_OUT)/fp_fma_far_addend_$$seed.log \
	    || { grep -m5 "mismatch\|BENCH" $(ARITH_OUT)/fp_fma_far_addend_$$seed.log; exit 1; }; \
	done

# Each hand-made fault in the sticky logic of a copy of fp_fma must fail on the committed vectors and on the far
# addend set of the first seed: the sticky of an addend partly below the window, the clamped addend beyond it,
# and the subtraction's floor under sticky bits.
ARITH_STICKY_FAULTS := lost_sticky lost_beyond lost_floor
ARITH_STICKY_SED_lost_sticky := s/assign c_sticky = c_aligned\[23:0\] != 24'd0;/assign c_sticky = 1'b0;/
ARITH_STICKY_SED_lost_beyond := s/c_aligned = {74'd0, c_significand};/c_aligned = 98'd0;/
ARITH_STICKY_SED_lost_floor := s/assign forward = stage2_subtract \&\& !stage2_sticky ?/assign forward = stage2_subtract ?/

$(ARITH_OUT)/sticky_fault/%/fp_fma.sv: rtl/fp_fma.sv
	mkdir -p $(@D)
	sed "$(ARITH_STICKY_SED_$*)" $< > $@
	! cmp -s $< $@

$(ARITH_OUT)/sticky_fault/%/fp_fma_tb: $(ARITH_OUT)/sticky_fault/%/fp_fma.sv rtl/fp_fma_adder.sv $(ARITH_FMA_BENCH)
	verilator --binary --timing --timescale 1ns/1ps --assert -j 4 --top-module fp_fma_tb --Mdir $(@D)/obj -o ../fp_fma_tb \
	  rtl/fp_fma_adder.sv $< $(ARITH_FMA_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit-fp-fma-sticky-fault: $(foreach fault,$(ARITH_STICKY_FAULTS),$(ARITH_OUT)/sticky_fault/$(fault)/fp_fma_tb) $(ARITH_VECTORS) \
                          unit-fp-fma-far-addend
	for fault in $(ARITH_STICKY_FAULTS); do \
	  for vectors in $(ARITH_VECTORS) $(ARITH_OUT)/far_addend_$(firstword $(ARITH_FAR_SEEDS)).hex; do \
	    log=$(ARITH_OUT)/sticky_fault/$$fault/$$(basename $$vectors .hex).log; \
	    ! $(ARITH_OUT)/sticky_fault/$$fault/fp_fma_tb +vectors=$$vectors > $$log 2>&1 || { echo "NOT CAUGHT $$fault on $$vectors"; exit 1; }; \
	    grep -q "BENCH FAIL" $$log && echo "caught $$fault on $$vectors: $$(grep -m1 'mismatches' $$log)" || exit 1; \
	  done; \
	done

# triangle_constants against the model, with and without back-pressure
$(ARITH_CASES): tests/unit/triangle_constants/gen_constants_cases.py $(wildcard model/*.py) $(wildcard tests/cases/*_stream.hex)
	python3 $< --output $@

$(ARITH_OUT)/triangle_constants/triangle_constants_tb: $(ARITH_CONSTANTS_RTL) $(ARITH_CONSTANTS_BENCH)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps --assert -j 4 --top-module triangle_constants_tb --Mdir $(@D) -o triangle_constants_tb \
	  $(ARITH_CONSTANTS_RTL) $(ARITH_CONSTANTS_BENCH)

unit-triangle-constants: $(ARITH_OUT)/triangle_constants/triangle_constants_tb $(ARITH_CASES)
	$< +cases=$(ARITH_CASES) +latency=0 | tee $(ARITH_OUT)/triangle_constants_fast.log
	grep -qx "BENCH PASS" $(ARITH_OUT)/triangle_constants_fast.log
	$< +cases=$(ARITH_CASES) +latency=1 | tee $(ARITH_OUT)/triangle_constants_latency.log
	grep -qx "BENCH PASS" $(ARITH_OUT)/triangle_constants_latency.log
	$< +cases=$(ARITH_CASES) +stall=30 +latency=3 | tee $(ARITH_OUT)/triangle_constants_stall.log
	grep -qx "BENCH PASS" $(ARITH_OUT)/triangle_constants_stall.log

# The rotation at the other lane counts
unit-triangle-constants-lanes: $(ARITH_CONSTANTS_RTL) $(ARITH_CONSTANTS_BENCH) $(ARITH_CASES)
	for lanes in 3 5; do \
	  verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -GLANES=$$lanes --top-module triangle_constants_tb \
	    --Mdir $(ARITH_OUT)/triangle_constants_lanes$$lanes -o triangle_constants_tb \
	    $(ARITH_CONSTANTS_RTL) $(ARITH_CONSTANTS_BENCH) > $(ARITH_OUT)/triangle_constants_lanes$$lanes.build.log; \
	  $(ARITH_OUT)/triangle_constants_lanes$$lanes/triangle_constants_tb +cases=$(ARITH_CASES) +stall=20 \
	    | tee $(ARITH_OUT)/triangle_constants_lanes$$lanes.log; \
	  grep -qx "BENCH PASS" $(ARITH_OUT)/triangle_constants_lanes$$lanes.log || exit 1; \
	done

# One expected plane bit flipped must make the bench fail
unit-triangle-constants-fault: $(ARITH_OUT)/triangle_constants/triangle_constants_tb $(ARITH_CASES)
	python3 tests/unit/fp_fma/flip_bit.py $(ARITH_CASES) $(ARITH_OUT)/constants_cases_fault.hex
	! $< +cases=$(ARITH_OUT)/constants_cases_fault.hex > $(ARITH_OUT)/triangle_constants_fault.log 2>&1
	grep -q "BENCH FAIL" $(ARITH_OUT)/triangle_constants_fault.log
	grep "error at" $(ARITH_OUT)/triangle_constants_fault.log

# Quick synthesis and stage slacks at the slow corner (LVT, SS), before placement
ARITH_TIMING := $(ARITH_OUT)/timing
ARITH_LIBRARY_NAMES := SIMPLE AO OA INVBUF
ARITH_LIBRARIES := $(foreach name,$(ARITH_LIBRARY_NAMES),$(ARITH_TIMING)/lib/$(name)_LVT_SS.lib) $(ARITH_TIMING)/lib/SEQ_LVT_SS.lib

$(ARITH_TIMING)/lib/%_LVT_SS.lib:
	mkdir -p $(@D)
	zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$*_LVT_SS_nldm_*.lib.gz > $@

$(ARITH_TIMING)/lib/SEQ_LVT_SS.lib:
	mkdir -p $(@D)
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $@

timing-fp-fma: $(ARITH_FMA_RTL) $(ARITH_LIBRARIES) tests/unit/fp_fma/synth_unit.tcl tests/unit/fp_fma/stage_timing.tcl
	UNIT_TOP=fp_fma UNIT_OUT=$(ARITH_TIMING) UNIT_RTL="$(ARITH_FMA_RTL)" \
	  yosys -q -l $(ARITH_TIMING)/fp_fma_synth.log -c tests/unit/fp_fma/synth_unit.tcl > /dev/null
	UNIT_TOP=fp_fma UNIT_OUT=$(ARITH_TIMING) UNIT_STAGES=4 UNIT_INPUT_DELAY=0 UNIT_OUTPUT_DELAY=0 \
	  sta -no_init -exit tests/unit/fp_fma/stage_timing.tcl > $(ARITH_TIMING)/fp_fma_timing.log
	grep -E "^stage|worst slack|cells$$" $(ARITH_TIMING)/fp_fma_timing.log $(ARITH_TIMING)/fp_fma_cells.txt

# Inputs and outputs get 300 ps each for the wires to the neighbouring units
timing-triangle-constants: $(ARITH_CONSTANTS_RTL) $(ARITH_LIBRARIES) tests/unit/fp_fma/synth_unit.tcl tests/unit/fp_fma/stage_timing.tcl
	UNIT_TOP=triangle_constants UNIT_OUT=$(ARITH_TIMING) UNIT_RTL="$(ARITH_CONSTANTS_RTL)" \
	  yosys -q -l $(ARITH_TIMING)/triangle_constants_synth.log -c tests/unit/fp_fma/synth_unit.tcl > /dev/null
	UNIT_TOP=triangle_constants UNIT_OUT=$(ARITH_TIMING) UNIT_STAGES=0 UNIT_INPUT_DELAY=300 UNIT_OUTPUT_DELAY=300 \
	  sta -no_init -exit tests/unit/fp_fma/stage_timing.tcl > $(ARITH_TIMING)/triangle_constants_timing.log
	grep -E "worst slack|cells$$" $(ARITH_TIMING)/triangle_constants_timing.log $(ARITH_TIMING)/triangle_constants_cells.txt

# Unit testbenches, lint and generic synthesis of the staging, plane store and crossbar (make -f mk/unit_memory.mk unit-memory)

MEMORY_OUT := build/memory
MEMORY_TESTS := tests/unit/memory
MEMORY_MODELS := rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv
MEMORY_RTL := rtl/vertex_stage.sv rtl/plane_store.sv rtl/plane_crossbar.sv rtl/sram_128x64.sv rtl/sram_256x64.sv \
              rtl/sram_256x32.sv rtl/clock_gate.sv
MEMORY_THREADS := 4

MEMORY_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(MEMORY_THREADS)
MEMORY_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --timescale 1ns/1ps

# Bench runs: NAME is BENCH or BENCH,KEY-VALUE, which passes +KEY=VALUE (seed goes to Verilator's own seed)
MEMORY_RUNS := vertex_stage_tb vertex_stage_tb,seed-7 plane_path_tb plane_path_tb,seed-3 plane_path_tb,seed-11 \
               plane_path_tb_lanes3 plane_path_tb_lanes5
MEMORY_BAD_RUNS := vertex_stage_tb,corrupt-1 vertex_stage_tb,corrupt-2 plane_path_tb,corrupt-1 plane_path_tb,corrupt-2

.PHONY: unit-memory unit-memory-bad lint-memory synth-memory

$(MEMORY_OUT)/%/bench: $(MEMORY_TESTS)/%.sv $(MEMORY_RTL) $(MEMORY_MODELS)
	mkdir -p $(@D)
	$(MEMORY_VERILATOR) --top-module $* --Mdir $(@D)/obj -o ../bench \
	  $(MEMORY_TESTS)/$*.sv $(MEMORY_RTL) $(MEMORY_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# The plane path bench also runs at the other two lane counts
$(MEMORY_OUT)/plane_path_tb_lanes%/bench: $(MEMORY_TESTS)/plane_path_tb.sv $(MEMORY_RTL) $(MEMORY_MODELS)
	mkdir -p $(@D)
	$(MEMORY_VERILATOR) --top-module plane_path_tb -GLANES=$* --Mdir $(@D)/obj -o ../bench \
	  $(MEMORY_TESTS)/plane_path_tb.sv $(MEMORY_RTL) $(MEMORY_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# A run passes when it prints BENCH PASS, with no BENCH FAIL, failed assertion or error exit
memory_bench = $(firstword $(subst $(comma), ,$(1)))
memory_args = $(patsubst +seed=%,+verilator+seed+%,$(patsubst %,+%,$(subst -,=,$(wordlist 2,9,$(subst $(comma), ,$(1))))))
comma := ,

.SECONDEXPANSION:
$(MEMORY_OUT)/runs/%.log: $(MEMORY_OUT)/$$(call memory_bench,$$*)/bench
	mkdir -p $(@D)
	$< +verilator+quiet $(call memory_args,$*) > $@.tmp 2>&1; status=$$?; mv $@.tmp $@; \
	  grep -qx "BENCH PASS" $@ && ! grep -q "BENCH FAIL\|Assertion failed" $@ && test $$status -eq 0 \
	  || { echo "FAIL $*"; tail -5 $@; exit 1; }

unit-memory: $(foreach run,$(MEMORY_RUNS),$(MEMORY_OUT)/runs/$(run).log)

# Each bench must fail on a corrupted input
unit-memory-bad: $(foreach run,$(MEMORY_BAD_RUNS),$(MEMORY_OUT)/$(call memory_bench,$(run))/bench)
	mkdir -p $(MEMORY_OUT)/runs
	for run in $(MEMORY_BAD_RUNS); do \
	  bench=$${run%%,*}; \
	  arg=$${run#*,}; \
	  $(MEMORY_OUT)/$$bench/bench +verilator+quiet +$${arg%%-*}=$${arg#*-} > $(MEMORY_OUT)/runs/$$run.log 2>&1; \
	  if grep -qx "BENCH PASS" $(MEMORY_OUT)/runs/$$run.log; then echo "NOT CAUGHT $$run"; exit 1; fi; \
	  echo "caught $$run: $$(grep -m1 '^cycle' $(MEMORY_OUT)/runs/$$run.log)"; \
	done

lint-memory:
	$(MEMORY_LINT) --top-module vertex_stage $(MEMORY_RTL) $(MEMORY_MODELS)
	$(MEMORY_LINT) --top-module plane_crossbar $(MEMORY_RTL) $(MEMORY_MODELS)
	for lanes in 3 4 5; do \
	  $(MEMORY_LINT) --top-module plane_store -GLANES=$$lanes $(MEMORY_RTL) $(MEMORY_MODELS) \
	    || exit 1; \
	done

# Generic cell count per unit, with the macros as black boxes
synth-memory:
	mkdir -p $(MEMORY_OUT)/synth
	for unit in vertex_stage plane_store plane_crossbar; do \
	  yosys -q -l $(MEMORY_OUT)/synth/$$unit.log -p "read_slang --ignore-assertions --top $$unit --blackboxed-module fakeram7_128x64 \
	    --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_256x32 $(MEMORY_RTL) $(MEMORY_MODELS); \
	    synth -flatten -top $$unit; tee -o $(MEMORY_OUT)/synth/$$unit.stat stat" || exit 1; \
	done

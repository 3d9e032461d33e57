# Unit testbench and lint of the register block (make -f mk/unit_csr.mk unit-csr, or included by the Makefile)

UNIT_CSR_OUT := build/csr/unit
UNIT_CSR_RTL := rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/csr_ahb.sv
UNIT_CSR_BENCH := tests/unit/csr/csr_ahb_tb.sv

UNIT_CSR_VERILATOR := verilator --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL

.PHONY: unit-csr unit-csr-fault lint-csr

lint-csr:
	$(UNIT_CSR_VERILATOR) --lint-only --top-module csr_ahb $(UNIT_CSR_RTL)
	$(UNIT_CSR_VERILATOR) --lint-only --top-module reset_sync rtl/reset_sync.sv

$(UNIT_CSR_OUT)/obj/csr_ahb_tb: $(UNIT_CSR_RTL) $(UNIT_CSR_BENCH)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module csr_ahb_tb --Mdir $(UNIT_CSR_OUT)/obj -o csr_ahb_tb \
	  $(UNIT_CSR_BENCH) $(UNIT_CSR_RTL)

unit-csr: $(UNIT_CSR_OUT)/obj/csr_ahb_tb
	$< | tee $(UNIT_CSR_OUT)/run.log
	grep -qx "BENCH PASS" $(UNIT_CSR_OUT)/run.log
	! grep -q "BENCH FAIL" $(UNIT_CSR_OUT)/run.log

# A register block that forgets the core's reset must make the bench fail
$(UNIT_CSR_OUT)/fault/csr_ahb.sv: rtl/csr_ahb.sv
	mkdir -p $(@D)
	sed 's/(config_pending | config_wanted)/config_pending/' $< > $@
	! cmp -s $< $@

$(UNIT_CSR_OUT)/fault/obj/csr_ahb_tb: $(filter-out rtl/csr_ahb.sv,$(UNIT_CSR_RTL)) $(UNIT_CSR_OUT)/fault/csr_ahb.sv $(UNIT_CSR_BENCH)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module csr_ahb_tb --Mdir $(UNIT_CSR_OUT)/fault/obj -o csr_ahb_tb \
	  $(UNIT_CSR_BENCH) $(filter-out $(UNIT_CSR_BENCH),$^)

unit-csr-fault: $(UNIT_CSR_OUT)/fault/obj/csr_ahb_tb
	$< > $(UNIT_CSR_OUT)/fault/run.log || true
	grep -q "BENCH FAIL" $(UNIT_CSR_OUT)/fault/run.log
	! grep -qx "BENCH PASS" $(UNIT_CSR_OUT)/fault/run.log

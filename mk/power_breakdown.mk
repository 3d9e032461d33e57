# Standard-cell power by class and by clock gate, from a database's own extraction

# The dumps must come from a netlist of the same database (make idle-power writes them).
BREAKDOWN_DATABASE ?= $(CHECKS_DATABASE)
BREAKDOWN_VCD_DIR ?= $(CHECKS_DIR)/power
BREAKDOWN_DIR ?= build/breakdown/power

.PHONY: power-breakdown
power-breakdown:
	for window in steady idle; do \
	    test -f $(BREAKDOWN_VCD_DIR)/$$window.vcd || { echo "FAIL: $(BREAKDOWN_VCD_DIR)/$$window.vcd is missing"; exit 1; }; \
	done
	mkdir -p $(BREAKDOWN_DIR)
	rm -f $(BREAKDOWN_DIR)/breakdown.txt
	POWER_DATABASE=$(BREAKDOWN_DATABASE) POWER_STEADY_VCD=$(BREAKDOWN_VCD_DIR)/steady.vcd \
	    POWER_IDLE_VCD=$(BREAKDOWN_VCD_DIR)/idle.vcd POWER_REPORT_DIR=$(BREAKDOWN_DIR)/idle_power \
	    $(CHECKS_TIME) $(CHECKS_OPENROAD) scripts/idle_power.tcl > $(BREAKDOWN_DIR)/idle_power.log 2>&1 || true
	grep -E "^(parasitics|activity|sustained|idle|PASS|FAIL)|^[0-9.]+ s$$" $(BREAKDOWN_DIR)/idle_power.log
	BREAKDOWN_DATABASE=$(BREAKDOWN_DATABASE) BREAKDOWN_STEADY_VCD=$(BREAKDOWN_VCD_DIR)/steady.vcd \
	    BREAKDOWN_IDLE_VCD=$(BREAKDOWN_VCD_DIR)/idle.vcd BREAKDOWN_REFERENCE=$(BREAKDOWN_DIR)/idle_power.log \
	    BREAKDOWN_DIR=$(BREAKDOWN_DIR) $(CHECKS_TIME) $(CHECKS_OPENROAD) scripts/power_breakdown.tcl \
	    > $(BREAKDOWN_DIR)/power_breakdown.log 2>&1 || true
	grep -E "^(FAIL|Error)|^[0-9.]+ s$$" $(BREAKDOWN_DIR)/power_breakdown.log || true
	test -f $(BREAKDOWN_DIR)/breakdown.txt || { echo "FAIL: scripts/power_breakdown.tcl wrote no report"; exit 1; }
	cat $(BREAKDOWN_DIR)/breakdown.txt
	grep -q "^PASS power_breakdown" $(BREAKDOWN_DIR)/breakdown.txt

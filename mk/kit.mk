# Check of the seven-layer kit against the kit it was made from

KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_CHECK := $(PYTHON) scripts/check_kit.py

.PHONY: check-kit check-kit-damaged

check-kit:
	mkdir -p $(CHECKS_DIR)
	$(KIT_CHECK) $(KIT_PLATFORM) $(KIT) | tee $(CHECKS_DIR)/check_kit.log

# Copies of the set-up's output with one M3 spacing changed, and with M7 taken out, must each fail
check-kit-damaged:
	test -f $(KIT_LEF) || { echo "FAIL: $(KIT_LEF) is missing"; exit 1; }
	mkdir -p $(CHECKS_DAMAGED)
	status=0; \
	for damage in spacing no_m7; do \
	    rm -rf $(CHECKS_DAMAGED)/kit_$$damage; \
	    cp -r $(KIT) $(CHECKS_DAMAGED)/kit_$$damage; \
	done; \
	sed -i '/^LAYER M3$$/,/^END M3$$/ s/^ SPACING 0.018 ;/ SPACING 0.020 ;/' $(CHECKS_DAMAGED)/kit_spacing/asap7_tech_7m.lef; \
	sed -i '/^LAYER M7$$/,/^END M7$$/d' $(CHECKS_DAMAGED)/kit_no_m7/asap7_tech_7m.lef; \
	for damage in spacing no_m7; do \
	    if cmp -s $(KIT_LEF) $(CHECKS_DAMAGED)/kit_$$damage/asap7_tech_7m.lef; then \
	        echo "FAIL: the $$damage damage changed nothing"; status=1; continue; \
	    fi; \
	    $(KIT_CHECK) $(KIT_PLATFORM) $(CHECKS_DAMAGED)/kit_$$damage > $(CHECKS_DAMAGED)/check_kit_$$damage.log || true; \
	    grep -E "^(FAIL|    [-+][^-+])" $(CHECKS_DAMAGED)/check_kit_$$damage.log | head -n 6; \
	    grep -q "^FAIL check_kit" $(CHECKS_DAMAGED)/check_kit_$$damage.log || status=1; \
	done; \
	exit $$status

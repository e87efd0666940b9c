# Checks of the final netlist and the RTL, included by the Makefile

# The targets have no prerequisites on the flow's outputs, so that a check
# never starts a layout run. A missing input fails the check instead.
CHECKS_DIR := build/checks
SIMULATE := $(CURDIR)/tools/simulate.sh

.PHONY: checks check-vt test-check-vt check-scan test-check-scan check-reset test-check-reset
checks: check-vt check-scan check-reset

# threshold flavours
check-vt:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_vt.py --netlist $(FLOW_DIR)/final.v --max-slvt 35 --out $(CHECKS_DIR)/vt.txt $(VT_FLAGS)
test-check-vt:
	python3 scripts/test_check_vt.py $(FLOW_DIR)/final.v

# scan shift through every chain of the final netlist
check-scan:
	SIMULATE=$(SIMULATE) python3 scripts/scan_shift.py --netlist $(FLOW_DIR)/final.v \
	  --report $(REPORTS)/scan_chains.txt --out $(CHECKS_DIR)/scan $(SCAN_SHIFT_FLAGS)
test-check-scan:
	SIMULATE=$(SIMULATE) python3 scripts/test_scan_shift.py --netlist $(FLOW_DIR)/final.v \
	  --report $(REPORTS)/scan_chains.txt --out $(CHECKS_DIR)/scan_test $(SCAN_SHIFT_FLAGS)

# reset of the RTL from an unknown state
check-reset:
	SIMULATE=$(SIMULATE) python3 scripts/check_reset.py --out $(CHECKS_DIR)/reset
test-check-reset:
	SIMULATE=$(SIMULATE) python3 scripts/test_check_reset.py --out $(CHECKS_DIR)/reset_test

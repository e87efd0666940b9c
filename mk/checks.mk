# Checks of the final netlist and the RTL, included by the Makefile

# The targets have no prerequisites on the flow's outputs, so that a check
# never starts a layout run. A missing input fails the check instead.
CHECKS_DIR := build/checks

.PHONY: checks check-vt test-check-vt
checks: check-vt

# threshold flavours
check-vt:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_vt.py --netlist $(FLOW_DIR)/final.v --max-slvt 35 --out $(CHECKS_DIR)/vt.txt
test-check-vt:
	python3 scripts/test_check_vt.py $(FLOW_DIR)/final.v

# Core reset test of a routed netlist in the simulator

ROOT := $(abspath ../..)
NETLIST ?= $(ROOT)/build/eco2/final.v
OUT ?= $(ROOT)/build/checks/core_reset_netlist
SIMULATE ?= $(ROOT)/tools/simulate.sh
SIM_THREADS ?= 2
export SIM_THREADS

# Flops that drive CORE_RESET to the fabric logic, by register or instance
# name. The synthesis suffix ($_DFF_PN0_) is left off because make would
# expand its dollar. Release 1.3 takes the spare flops spare_r3_c10_flop0
# and spare_r3_c10_flop1 instead.
FLOPS ?= u_regs.u_sync_core_reset.first_stage u_regs.u_sync_core_reset.q
# clock net for the gated copy, a gated fab_clk net when empty
LEAF ?=

.PHONY: core-reset-netlist core-reset-netlist-check

# first failures and the summary lines of a run's log
summary = grep -E '^core-reset netlist: ' $(1) | grep -vE ': (PASS|FAIL|pulse [0-9],)' | head -3; \
  grep -E '^core-reset netlist: (PASS|FAIL|pulse [0-9],)|^core-reset-netlist: ' $(1)

core-reset-netlist:
	@mkdir -p $(OUT)
	python3 core_reset_netlist.py files --netlist $(abspath $(NETLIST)) --out $(OUT)
	@start=$$(date +%s); \
	cd $(OUT) && $(SIMULATE) files.f core_reset_tb > simulation.log 2>&1; code=$$?; \
	$(call summary,simulation.log); \
	echo "core-reset-netlist: $(NETLIST), exit $$code, $$(($$(date +%s) - start)) s"; \
	exit $$code

# The netlist must pass, and a copy with FLOPS below a clock gate that no
# read opens must fail. A run counts only by the testbench's own verdict, so
# that a copy that does not build is not taken for a failure.
core-reset-netlist-check:
	@mkdir -p $(OUT)/gated
	python3 core_reset_netlist.py gate --netlist $(abspath $(NETLIST)) --out $(OUT)/gated/final.v \
	  --flops $(FLOPS) $(if $(LEAF),--leaf $(LEAF))
	@if $(MAKE) --no-print-directory core-reset-netlist OUT=$(OUT)/netlist > $(OUT)/netlist.log 2>&1 \
	  && grep -q '^core-reset netlist: PASS' $(OUT)/netlist.log; then netlist=pass; else netlist=fail; fi; \
	$(MAKE) --no-print-directory core-reset-netlist NETLIST=$(OUT)/gated/final.v OUT=$(OUT)/gated \
	  > $(OUT)/gated.log 2>&1; \
	gated=$$(grep -q '^core-reset netlist: FAIL' $(OUT)/gated.log && echo fail || echo "no verdict"); \
	echo "netlist $(NETLIST): $$netlist, expected pass"; \
	$(call summary,$(OUT)/netlist.log); \
	echo "gated copy ($(FLOPS)): $$gated, expected fail"; \
	$(call summary,$(OUT)/gated.log); \
	if test $$netlist = pass && test "$$gated" = fail; then echo "core-reset-netlist-check: PASS"; \
	else echo "core-reset-netlist-check: FAIL"; exit 1; fi

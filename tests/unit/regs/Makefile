# Unit testbench of sd_regs in Verilator, one build per RTL folder

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/regs
RTL ?= $(ROOT)/rtl
CORE_PERIOD ?= 870
RELEASE ?= 1.0
PLUSARGS ?=

SOURCES = \
  $(RTL)/sd_pkg.sv \
  $(RTL)/sd_sync.sv \
  $(RTL)/sd_reset.sv \
  $(RTL)/sd_clock_gate.sv \
  $(RTL)/sd_regs_core.sv \
  $(RTL)/sd_regs_fab.sv \
  $(RTL)/sd_regs.sv \
  ../common/ICGx1_ASAP7_75t_L.v \
  tb_sd_regs.sv

RTL_BUILD = $(BUILD)/$(subst /,_,$(patsubst /%,%,$(abspath $(RTL))))

.PHONY: core-reset-read core-reset-read-check core-reset-read-no-snapshot-check clean

$(RTL_BUILD)/Vtb_sd_regs: $(SOURCES)
	@mkdir -p $(RTL_BUILD)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1" --top-module tb_sd_regs -Mdir $(RTL_BUILD) $(SOURCES) > $(RTL_BUILD)/build.log 2>&1 || { tail -20 $(RTL_BUILD)/build.log; exit 1; }

# Counter and STATUS reads with core_rst_n falling 25 ps apart from four
# fabric cycles before the read's address edge to ten after it, for pulses
# of 300 ps, 5 and 40 core cycles. A read must end with ERROR or the exact
# count, STATUS with OKAY, and neither may hang. Then core_clk stops at
# the release of core_rst_n for 100 fabric cycles, in which every counter
# read must end with ERROR, and the block must recover once the clock runs
# again. Last, the fall and the release are swept against fab_clk, and the
# fabric edges until CORE_RESET follows must be within the limits of
# RELEASE (1.0 to 1.2, 1.3 or 2.0).
core-reset-read: $(RTL_BUILD)/Vtb_sd_regs
	$< +core_period=$(CORE_PERIOD) +release=$(RELEASE) $(PLUSARGS)

# Releases 1.2, 1.3 and 2.0 must all pass, each at its own core period.
# The 1.x hazard is a race against fab_clk that a zero-delay simulation
# cannot show.
ECO2_RTL ?= $(ROOT)/build/eco2/rtl
ECO3_RTL ?= $(ROOT)/build/eco3/rtl
R2_RTL ?= $(ROOT)/build/r2/rtl

SUMMARY = '^regs bench: ([0-9]+ (trials|of)|core_clk stopped|release|timing|PASS)'

core-reset-read-check:
	@mkdir -p $(BUILD)/core_reset_read
	@failed=0; \
	set -- 1.2 $(ECO2_RTL) 870 1.3 $(ECO3_RTL) 870 2.0 $(R2_RTL) 800; \
	while [ $$# -ge 3 ]; do \
	  log=$(BUILD)/core_reset_read/release$$(echo $$1 | tr -d .).log; \
	  if $(MAKE) --no-print-directory core-reset-read RELEASE=$$1 RTL=$$2 CORE_PERIOD=$$3 > $$log 2>&1; then \
	    result=pass; else result=fail; failed=1; fi; \
	  echo "release $$1 ($$2, core_clk $$3 ps): $$result, expected pass"; \
	  grep -E $(SUMMARY) $$log; \
	  grep -E '^(ERROR|%Error)' $$log | head -4; \
	  shift 3; \
	done; \
	test $$failed = 0
	@echo "core-reset-read-check: PASS"

# Release 1.3 with the 1.2 core side, whose core reset clears and takes the
# snapshot. Reads acknowledged just before the fall must then fail in the
# sweep, or the bench no longer reaches the case that the 1.3 change closes.
NO_SNAPSHOT_RTL = $(BUILD)/no_snapshot/rtl

core-reset-read-no-snapshot-check:
	@rm -rf $(NO_SNAPSHOT_RTL)
	@mkdir -p $(NO_SNAPSHOT_RTL) $(BUILD)/core_reset_read
	cp $(ECO3_RTL)/*.sv $(NO_SNAPSHOT_RTL)/
	cp $(ECO2_RTL)/sd_regs_core.sv $(NO_SNAPSHOT_RTL)/
	@log=$(BUILD)/core_reset_read/no_snapshot.log; \
	if $(MAKE) --no-print-directory core-reset-read RELEASE=1.3 RTL=$(NO_SNAPSHOT_RTL) CORE_PERIOD=870 > $$log 2>&1; then \
	  result=pass; else result=fail; fi; \
	echo "release 1.3 without the snapshot change ($(NO_SNAPSHOT_RTL)): $$result, expected fail"; \
	grep -E $(SUMMARY) $$log; \
	grep -E '^regs bench: failures' $$log; \
	grep -E '^ERROR' $$log | head -4; \
	failing=$$(sed -n 's/^regs bench: \([0-9]*\) of [0-9]* reads under the reset failed.*/\1/p' $$log); \
	echo "failing reads under the reset: $${failing:-none counted}"; \
	test $$result = fail && test "$${failing:-0}" -gt 0
	@echo "core-reset-read-no-snapshot-check: PASS"

clean:
	rm -rf $(BUILD)

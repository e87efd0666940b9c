# Unit testbench of sd_regs in Verilator, one build per RTL folder

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/regs
RTL ?= $(ROOT)/rtl
CORE_PERIOD ?= 800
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

.PHONY: core-reset-read core-reset-read-check clean

$(RTL_BUILD)/Vtb_sd_regs: $(SOURCES)
	@mkdir -p $(RTL_BUILD)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1" --top-module tb_sd_regs -Mdir $(RTL_BUILD) $(SOURCES) > $(RTL_BUILD)/build.log 2>&1 || { tail -20 $(RTL_BUILD)/build.log; exit 1; }

# Counter and STATUS reads with core_rst_n falling 25 ps apart from four
# fabric cycles before the read's address edge to ten after it, for pulses
# of 300 ps, 5 and 40 core cycles. A read must end with ERROR or the exact
# count, STATUS with OKAY, and neither may hang.
core-reset-read: $(RTL_BUILD)/Vtb_sd_regs
	$< +core_period=$(CORE_PERIOD) $(PLUSARGS)

# Release 1.2 and release 2.0 must both pass. The 1.x hazard is a race
# against fab_clk that a zero-delay simulation cannot show.
ECO2_RTL ?= $(ROOT)/build/eco2/rtl
R2_RTL ?= $(ROOT)/build/r2/rtl

core-reset-read-check:
	@mkdir -p $(BUILD)/core_reset_read
	@if $(MAKE) --no-print-directory core-reset-read RTL=$(ECO2_RTL) > $(BUILD)/core_reset_read/release12.log 2>&1; then \
	  result12=pass; else result12=fail; fi; \
	if $(MAKE) --no-print-directory core-reset-read RTL=$(R2_RTL) > $(BUILD)/core_reset_read/release20.log 2>&1; then \
	  result20=pass; else result20=fail; fi; \
	echo "release 1.2 ($(ECO2_RTL)): $$result12, expected pass"; \
	grep -E '^regs bench: ([0-9]+ trials|PASS)' $(BUILD)/core_reset_read/release12.log; \
	grep -E '^(ERROR|%Error)' $(BUILD)/core_reset_read/release12.log | head -4; \
	echo "release 2.0 ($(R2_RTL)): $$result20, expected pass"; \
	grep -E '^regs bench: ([0-9]+ trials|PASS)' $(BUILD)/core_reset_read/release20.log; \
	grep -E '^(ERROR|%Error)' $(BUILD)/core_reset_read/release20.log | head -4; \
	test $$result12 = pass && test $$result20 = pass
	@echo "core-reset-read-check: PASS"

clean:
	rm -rf $(BUILD)

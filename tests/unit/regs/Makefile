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
.PHONY: update-reset fabric-reset-word fabric-reset-read reset-faults-check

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

# Releases 1.2 to 1.4, 2.0 and 2.1 must all pass, each at its own core
# period; 1.4 keeps the core reset timing of 1.3, and 2.1 that of 2.0.
# The 1.x hazard is a race against fab_clk that a zero-delay simulation
# cannot show.
ECO2_RTL ?= $(ROOT)/build/eco2/rtl
ECO3_RTL ?= $(ROOT)/build/eco3/rtl
R2_RTL ?= $(ROOT)/build/r2/rtl
R14_RTL ?= $(ROOT)/build/r14/rtl
R21_RTL ?= $(ROOT)/build/r21/rtl

SUMMARY = '^regs bench: ([0-9]+ (trials|of)|core_clk stopped|release|timing|PASS)'

core-reset-read-check:
	@mkdir -p $(BUILD)/core_reset_read
	@failed=0; \
	set -- 1.2 1.2 $(ECO2_RTL) 870 1.3 1.3 $(ECO3_RTL) 870 2.0 2.0 $(R2_RTL) 800 \
	  1.4 1.3 $(R14_RTL) 870 2.1 2.0 $(R21_RTL) 800; \
	while [ $$# -ge 4 ]; do \
	  log=$(BUILD)/core_reset_read/release$$(echo $$1 | tr -d .).log; \
	  if $(MAKE) --no-print-directory core-reset-read RELEASE=$$2 RTL=$$3 CORE_PERIOD=$$4 > $$log 2>&1; then \
	    result=pass; else result=fail; failed=1; fi; \
	  echo "release $$1 ($$3, core_clk $$4 ps): $$result, expected pass"; \
	  grep -E $(SUMMARY) $$log; \
	  grep -E '^(ERROR|%Error)' $$log | head -4; \
	  shift 4; \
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

# Resets that meet a register update or a read, on a bench of their own.
# Each test sweeps its case and ends with a line "regs resets: <test>: ...:
# PASS" or "FAIL", and a failing test exits non-zero.
RESETS_SOURCES = $(filter-out tb_sd_regs.sv,$(SOURCES)) tb_sd_regs_resets.sv
RESETS_BUILD = $(BUILD)/resets/$(subst /,_,$(patsubst /%,%,$(abspath $(RTL))))

$(RESETS_BUILD)/Vtb_sd_regs_resets: $(RESETS_SOURCES)
	@mkdir -p $(RESETS_BUILD)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1" --top-module tb_sd_regs_resets -Mdir $(RESETS_BUILD) $(RESETS_SOURCES) > $(RESETS_BUILD)/build.log 2>&1 || { tail -20 $(RESETS_BUILD)/build.log; exit 1; }

# CTRL.ENABLE 1, CAP 12 and SCALE 3 in the core. CTRL is written with 1
# again and core_rst_n falls 0 to 3 ns after its data phase, for 5 to 45
# core cycles, and CAP 20 and SCALE 0 are written back to back with the CAP
# address phase one to three fabric cycles after the fall. Then the same
# writes around pulses of 50 ps to two core cycles with no CTRL write. Once
# the core leaves reset, it must never hold ENABLE 1 with any word but
# ENABLE 1, CAP 20, SCALE 0, and that word must arrive.
update-reset: $(RESETS_BUILD)/Vtb_sd_regs_resets
	$< +test=update-reset +core_period=$(CORE_PERIOD) $(PLUSARGS)

# CTRL.ENABLE 1 and CAP 20, then fab_rst_n falls for one, two or eight
# fabric cycles with a SCALE write whose data phase is on the third fabric
# edge after the fall, or for two cycles with no transfer 15 to 20.5 ns
# after core_rst_n rises. The core clock's phase is swept over a core period
# in 25 ps steps. config_word must hold from the request until the
# acknowledge, every take must see the word of its request, and the core
# may hold only the word from before the fall, the word in flight, and the
# reset values once the fabric reset has ended.
fabric-reset-word: $(RESETS_BUILD)/Vtb_sd_regs_resets
	$< +test=fabric-reset-word +core_period=$(CORE_PERIOD) $(PLUSARGS)

# No core reset. FRAMING and STATUS reads with their address phase from
# four fabric edges before to three after the fall of fab_rst_n, for pulses
# of one to three fabric cycles. Each read must be served as normal or end
# with OKAY and 0, never with ERROR, and STATUS never shows CORE_RESET.
fabric-reset-read: $(RESETS_BUILD)/Vtb_sd_regs_resets
	$< +test=fabric-reset-read +core_period=$(CORE_PERIOD) $(PLUSARGS)

# The three tests on the 1.3 and 2.0 sources, which must fail, and on
# those of 1.4 and 2.1, which must pass. In 2.0 the
# fabric reset sets CORE_RESET at once, which holds back the update for
# fabric resets of two cycles or more, so fabric-reset-word fails there
# only for a one-cycle fabric reset. The copy in R2_SYNC_KEPT_RTL keeps
# CORE_RESET's synchronizer through the fabric reset, as 1.3 does. It must
# pass fabric-reset-read and fail fabric-reset-word at every fabric reset
# length, which shows that the 2.0 repair needs both changes.
R2_SYNC_KEPT_RTL = $(BUILD)/r2_sync_kept/rtl

reset-faults-check:
	@rm -rf $(R2_SYNC_KEPT_RTL)
	@mkdir -p $(R2_SYNC_KEPT_RTL) $(BUILD)/reset_faults
	@cp $(R2_RTL)/*.sv $(R2_SYNC_KEPT_RTL)/
	@sed -i "/u_sync_core_reset (/,/);/ s/\.rst_n(fab_rst_n)/.rst_n(1'b1)/" $(R2_SYNC_KEPT_RTL)/sd_regs.sv
	@grep -A3 'u_sync_core_reset (' $(R2_SYNC_KEPT_RTL)/sd_regs.sv | grep -q "rst_n(1'b1)" || { echo "reset-faults-check: could not keep the synchronizer in $(R2_SYNC_KEPT_RTL)"; exit 1; }
	@failed=0; \
	set -- \
	  update-reset 1.3 $(ECO3_RTL) 870 fail \
	  update-reset 1.4 $(R14_RTL) 870 pass \
	  update-reset 2.0 $(R2_RTL) 800 fail \
	  update-reset 2.1 $(R21_RTL) 800 pass \
	  fabric-reset-word 1.3 $(ECO3_RTL) 870 fail \
	  fabric-reset-word 1.4 $(R14_RTL) 870 pass \
	  fabric-reset-word 2.0 $(R2_RTL) 800 fail \
	  fabric-reset-word 2.0 $(R2_SYNC_KEPT_RTL) 800 fail \
	  fabric-reset-word 2.1 $(R21_RTL) 800 pass \
	  fabric-reset-read 1.3 $(ECO3_RTL) 870 pass \
	  fabric-reset-read 1.4 $(R14_RTL) 870 pass \
	  fabric-reset-read 2.0 $(R2_RTL) 800 fail \
	  fabric-reset-read 2.0 $(R2_SYNC_KEPT_RTL) 800 pass \
	  fabric-reset-read 2.1 $(R21_RTL) 800 pass; \
	while [ $$# -ge 5 ]; do \
	  log=$(BUILD)/reset_faults/$$1-$$(echo $$3 | tr / _).log; \
	  if [ ! -d $$3 ]; then \
	    echo "no RTL folder $$3" > $$log; result=fail; \
	  elif $(MAKE) --no-print-directory $$1 RTL=$$3 CORE_PERIOD=$$4 > $$log 2>&1; then \
	    result=pass; \
	  else \
	    result=fail; \
	  fi; \
	  if [ $$result = pass ] && ! grep -Eq '^regs resets: '$$1': .*: PASS$$' $$log; then \
	    result="fail (no PASS line)"; \
	  fi; \
	  if [ $$result = fail ] && ! grep -Eq '^regs resets: '$$1': .*: FAIL$$' $$log; then \
	    result="fail (did not run to its summary)"; \
	  fi; \
	  echo "$$1, release $$2 ($$3, core_clk $$4 ps): $$result, expected $$5"; \
	  grep -E '^regs resets: '$$1': core_clk' $$log | sed 's/^/  /'; \
	  if [ "$$result" != "$$5" ]; then \
	    failed=1; \
	    grep -E '^(ERROR|%Error|no RTL)' $$log | head -3 | sed 's/^/  /'; \
	    echo "  log: $$log"; \
	  fi; \
	  shift 5; \
	done; \
	test $$failed = 0
	@echo "reset-faults-check: PASS"

clean:
	rm -rf $(BUILD)

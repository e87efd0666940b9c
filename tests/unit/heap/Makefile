# Unit testbench of sd_heap in Verilator, one build per spill depth

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/heap
RTL ?= $(ROOT)/rtl
DEPTHS := 1 3 4
SEED ?= 1
CYCLES ?= 200000
FULL_LIVE := 40

SOURCES = \
  $(RTL)/sd_pkg.sv \
  $(RTL)/sd_clock_gate.sv \
  $(RTL)/sd_sram_64x64.sv \
  $(RTL)/sd_heap_step.sv \
  $(RTL)/sd_heap.sv \
  $(ROOT)/macros/fakeregfile_64x64.v \
  ../common/ICGx1_ASAP7_75t_L.v \
  tb_sd_heap.sv

OWED_ROUNDS := 1 23
FULL_DEPTHS := 3
SINK_DEPTHS := 4
RUNS := $(DEPTHS:%=run-%) $(FULL_DEPTHS:%=full-%) $(SINK_DEPTHS:%=sink-%)

.PHONY: all replay clean $(RUNS) $(DEPTHS:%=replay-%) drops-owed $(OWED_ROUNDS:%=drops-owed-%) drops-owed-check

all: $(RUNS)

$(BUILD)/depth%/Vtb_sd_heap: $(SOURCES)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1" --top-module tb_sd_heap -GSPILL_DEPTH=$* -Mdir $(BUILD)/depth$* $(SOURCES)

$(DEPTHS:%=run-%): run-%: $(BUILD)/depth%/Vtb_sd_heap
	$< +seed=$(SEED) +cycles=$(CYCLES)

# heaps filled to the last slot, which the search itself never does
$(FULL_DEPTHS:%=full-%): full-%: $(BUILD)/depth%/Vtb_sd_heap
	$< +seed=$(SEED) +cycles=$(CYCLES) +live=$(FULL_LIVE)

# new entries larger than every live one, which makes the spill head the
# smallest entry most often
$(SINK_DEPTHS:%=sink-%): sink-%: $(BUILD)/depth%/Vtb_sd_heap
	$< +seed=$(SEED) +cycles=$(CYCLES) +style=2

# the same runs replayed through the reference model's heap
replay: $(DEPTHS:%=replay-%)

$(DEPTHS:%=replay-%): replay-%: $(BUILD)/depth%/Vtb_sd_heap
	$< +seed=$(SEED) +cycles=$(CYCLES) +trace=$(BUILD)/trace_depth$*.txt
	python3 replay_model.py $(BUILD)/trace_depth$*.txt

# Eight contexts that each drop two entries a pass, for one pass and for 23,
# so that one heap owes 8 and then 184 drops (23 open nodes at CAP 24 in each
# of eight contexts). Every dropped entry must show as one cycle with drop
# asserted.
# The RTL folder is any release's (RTL=...), built in a folder of its own.
OWED_BUILD = $(BUILD)/owed/$(subst /,_,$(patsubst /%,%,$(abspath $(RTL))))

drops-owed: $(OWED_ROUNDS:%=drops-owed-%)

$(OWED_BUILD)/Vtb_sd_heap: $(SOURCES)
	@mkdir -p $(OWED_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1" --top-module tb_sd_heap -GSPILL_DEPTH=4 -Mdir $(OWED_BUILD) $(SOURCES) > $(OWED_BUILD)/build.log 2>&1 || { tail -20 $(OWED_BUILD)/build.log; exit 1; }

$(OWED_ROUNDS:%=drops-owed-%): drops-owed-%: $(OWED_BUILD)/Vtb_sd_heap
	$< +seed=$(SEED) +owed=$*

# Release 1.1 saturates the owed count at seven and must fail the test,
# release 1.2 must pass it. Both are made from the committed patches unless
# ECO1_RTL or ECO2_RTL names a folder.
ECO1_RTL ?= $(BUILD)/release11/rtl
ECO2_RTL ?= $(BUILD)/release12/rtl

$(BUILD)/release11/rtl: $(ROOT)/eco/rtl.patch $(ROOT)/eco/tb.patch
	cd $(ROOT) && scripts/eco_sources.sh $(BUILD)/release11 eco/rtl.patch eco/tb.patch

$(BUILD)/release12/rtl: $(ROOT)/eco/rtl.patch $(ROOT)/eco/tb.patch $(ROOT)/eco/eco2_rtl.patch
	cd $(ROOT) && scripts/eco_sources.sh $(BUILD)/release12 eco/rtl.patch eco/tb.patch eco/eco2_rtl.patch

drops-owed-check: $(ECO1_RTL) $(ECO2_RTL)
	@mkdir -p $(BUILD)/owed
	@if $(MAKE) --no-print-directory -k drops-owed RTL=$(ECO1_RTL) > $(BUILD)/owed/release11.log 2>&1; then \
	  result11=pass; else result11=fail; fi; \
	if $(MAKE) --no-print-directory -k drops-owed RTL=$(ECO2_RTL) > $(BUILD)/owed/release12.log 2>&1; then \
	  result12=pass; else result12=fail; fi; \
	echo "release 1.1 ($(ECO1_RTL)): $$result11, expected fail"; \
	grep -E '^(ERROR|%Error|heap bench: [0-9]+ entries|heap bench: PASS)' $(BUILD)/owed/release11.log | head -8; \
	echo "release 1.2 ($(ECO2_RTL)): $$result12, expected pass"; \
	grep -E '^(ERROR|%Error|heap bench: [0-9]+ entries|heap bench: PASS)' $(BUILD)/owed/release12.log | head -8; \
	test $$result11 = fail && test $$result12 = pass \
	  && grep -q 'drop asserted in' $(BUILD)/owed/release11.log
	@echo "drops-owed-check: PASS"

clean:
	rm -rf $(BUILD)

# Unit testbench of sd_heap in Verilator, one build per spill depth

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/heap
DEPTHS := 1 3 4
SEED ?= 1
CYCLES ?= 200000
FULL_LIVE := 40

SOURCES := \
  $(ROOT)/rtl/sd_pkg.sv \
  $(ROOT)/rtl/sd_clock_gate.sv \
  $(ROOT)/rtl/sd_sram_64x64.sv \
  $(ROOT)/rtl/sd_heap_step.sv \
  $(ROOT)/rtl/sd_heap.sv \
  $(ROOT)/macros/fakeregfile_64x64.v \
  ../common/ICGx1_ASAP7_75t_L.v \
  tb_sd_heap.sv

FULL_DEPTHS := 3
SINK_DEPTHS := 4
RUNS := $(DEPTHS:%=run-%) $(FULL_DEPTHS:%=full-%) $(SINK_DEPTHS:%=sink-%)

.PHONY: all replay clean $(RUNS) $(DEPTHS:%=replay-%)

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

clean:
	rm -rf $(BUILD)

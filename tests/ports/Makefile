# Port-level tests of dispatch latency and decision order, one build per RTL folder and engine count

ROOT := $(abspath ../..)
HERE := $(abspath .)
BUILD ?= $(ROOT)/build/ports
RTL ?= $(ROOT)/build/eco3/rtl
MACROS ?= $(abspath $(RTL)/../macros)
NUM_ENGINES ?= 4
CORE_PERIOD ?= 870
JOBS ?= 2
TEST ?= burst
PLUSARGS ?=

TESTS := burst sweep slow slow_rewrite

SOURCES = \
  $(RTL)/sd_pkg.sv \
  $(filter-out $(RTL)/sd_pkg.sv,$(sort $(wildcard $(RTL)/*.sv))) \
  $(sort $(wildcard $(MACROS)/*.v)) \
  $(ROOT)/tb/ICGx1_ASAP7_75t_L.v \
  $(ROOT)/tb/kohuhu_sd_tb_ahb.sv \
  $(HERE)/ports_tb.sv

RTL_BUILD = $(BUILD)/$(subst /,_,$(patsubst /%,%,$(abspath $(RTL))))_e$(NUM_ENGINES)
BINARY = $(RTL_BUILD)/Vports_tb
PERIOD_NS = $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD) / 1000 }')

.PHONY: all run $(TESTS) check cases cases-check clean

all: $(TESTS)

$(BINARY): $(SOURCES)
	@test -f $(RTL)/kohuhu_sd.sv || { echo "no kohuhu_sd.sv in $(RTL)"; exit 1; }
	@test -n "$(wildcard $(MACROS)/*.v)" || { echo "no register-file models in $(MACROS)"; exit 1; }
	@mkdir -p $(RTL_BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1" \
	  --top-module ports_tb -GNUM_ENGINES=$(NUM_ENGINES) -Mdir $(RTL_BUILD) $(SOURCES) \
	  > $(RTL_BUILD)/build.log 2>&1 || { tail -20 $(RTL_BUILD)/build.log; exit 1; }

# One test, whose last line is the summary. The exit status is that of the
# summary, so a run that ends without one fails.
run: $(BINARY)
	@cd $(HERE) && $(BINARY) +test=$(TEST) +period_ns=$(PERIOD_NS) +cases=$(HERE)/cases/capped $(PLUSARGS) \
	  | tee $(RTL_BUILD)/$(TEST).log | grep -E '^(ERROR|ports:|burst: rewrite|sweep:|slow:|slow_rewrite:)'
	@grep -q '^ports: test=$(TEST) .* result=PASS$$' $(RTL_BUILD)/$(TEST).log

$(TESTS):
	@$(MAKE) --no-print-directory run TEST=$@

# Every test on the released trees must fail for its own reason, and on the
# mended trees it must pass, at four and two engines. The burst of 26 needs
# more than the 16 contexts of two engines, so it runs at four only.
OLD_13_RTL ?= $(ROOT)/build/eco3/rtl
OLD_20_RTL ?= $(ROOT)/build/r2/rtl
FIXED_13_RTL ?= $(ROOT)/build/r14/rtl
FIXED_20_RTL ?= $(ROOT)/build/r21/rtl
ENGINE_COUNTS ?= 4 2

check:
	@test -n "$(FIXED_13_RTL)" && test -n "$(FIXED_20_RTL)" \
	  || { echo "check: FIXED_13_RTL and FIXED_20_RTL must name the mended RTL folders"; exit 1; }
	@HERE=$(HERE) BUILD=$(BUILD) JOBS=$(JOBS) ENGINE_COUNTS="$(ENGINE_COUNTS)" ./check.sh \
	  "1.3 released" $(OLD_13_RTL) 870 fail \
	  "2.0 released" $(OLD_20_RTL) 800 fail \
	  "1.4" $(FIXED_13_RTL) 870 pass \
	  "2.1" $(FIXED_20_RTL) 800 pass

cases:
	python3 make_cases.py

cases-check:
	python3 make_cases.py --check

clean:
	rm -rf $(BUILD)

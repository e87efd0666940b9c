# Release 2.0: the 1.25 GHz grade, included by the Makefile. Its sources are
# the 1.2 copies with release2/rtl.patch, and its flow is the main flow run
# again in $(R2_DIR) with GRADE=1250.

R2_DIR := build/r2
R2_PATCHES := $(ECO2_PATCHES) release2/rtl.patch
R2_CHECKS := build/checks_r2
R2_MAKE = $(MAKE) FLOW_DIR=$(R2_DIR) GRADE=1250 RTL_DIR=$(R2_DIR)/ CHECKS_DIR=$(R2_CHECKS) \
  SCAN_SHIFT_FLAGS="--spares 'spare_*'" SCAN_TABLE_FLAGS="--spares 'spare_*'" VT_FLAGS=--slvt-flops \
  -o $(PLATFORM_DIR)/reduction.txt

.PHONY: r2 r2-sources r2-synth r2-place r2-placed r2-groute r2-ci-flow r2-checks r2-equiv r2-early r2-function r2-handoff picture-r2

# patched copies of the RTL, the bench and the register file models
r2-sources: $(R2_DIR)/sources.done
$(R2_DIR)/sources.done: $(call stamps,$(R2_PATCHES) scripts/eco_sources.sh design.json $(RTL_FILES) $(TB_FILES) $(MACRO_MODELS))
	scripts/eco_sources.sh $(R2_DIR) $(R2_PATCHES)
	cp design.json $(R2_DIR)/design.json
	touch $@

# the main flow at 800 ps
r2-synth: r2-sources platform
	$(R2_MAKE) synth
r2-place: r2-sources platform
	$(R2_MAKE) place
r2-placed: r2-sources platform
	$(R2_MAKE) flow-placed
r2-groute: r2-sources platform
	$(R2_MAKE) flow-groute
r2-ci-flow: r2-sources platform
	$(R2_MAKE) ci-flow
r2: r2-sources platform
	$(R2_MAKE) final

# checks of the layout and the final netlist
r2-checks: r2
	$(R2_MAKE) check-gds check-scan check-vt -o $(R2_DIR)/final.odb
	python3 scripts/check_floorplan.py --def $(R2_DIR)/final.def --plan $(R2_DIR)/floorplan.json --spares 'spare_*' \
	  --lef $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/fakeregfile_128x64.lef $(PLATFORM_DIR)/fakeregfile_64x64.lef
	SIMULATE=$(SIMULATE) python3 scripts/check_reset.py --root $(R2_DIR) --out $(R2_CHECKS)/reset
	$(MAKE) r2-equiv

# equivalence of the final netlist with the 2.0 RTL
r2-equiv: $(R2_DIR)/final.odb
	FLOW_DIR=$(R2_DIR) $(EQUIVALENCE) $(R2_DIR)/final.v $(R2_DIR)/equiv

# sign-off's function checks on the sources, and its early check on the placement
r2-function: r2-sources
	signoff run signoff/kohuhu_sd_1250.toml --only lock,design,bench --out build/signoff/ci_r2_function -j 4
r2-early: $(R2_DIR)/6_placed.odb
	signoff run signoff/kohuhu_sd_1250.toml --early $(R2_DIR)/placed.def --out build/signoff/r2_early -j $(EARLY_CORES)

# hand-off views of 2.0
r2-handoff: r2
	$(R2_MAKE) handoff -o $(R2_DIR)/final.odb
handoff: r2-handoff

# routed layout of 2.0, drawn by openroad from its DEF
R2_PICTURE := doc/kohuhu_sd_1250_routed.png
picture-r2: $(R2_PICTURE)
$(R2_PICTURE): $(call stamps,$(R2_DIR)/final.def flow/picture_routed.tcl)
	@mkdir -p $(R2_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R2_DIR)/final.def PICTURE_PNG=$@ \
	  openroad -exit -no_init -threads $(THREADS) flow/picture_routed.tcl > $(R2_DIR)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(R2_DIR)/logs/picture_routed.log; exit 1; }

# The 2.0 floorplan places its pins from release2/pins.txt, which must be the
# table of the routed 1.2 DEF as it is built now.
.PHONY: r2-pins r2-pins-check
r2-pins: $(ECO2_DIR)/final.odb
	python3 scripts/pin_table.py $(ECO2_DIR)/final.def --out release2/pins.txt \
	  --source "the routed 1.2 DEF (build/eco2/final.def)"
r2-pins-check: $(ECO2_DIR)/final.odb
	@mkdir -p $(R2_DIR)
	python3 scripts/pin_table.py $(ECO2_DIR)/final.def --out $(R2_DIR)/pins_1.2.txt \
	  --source "the routed 1.2 DEF (build/eco2/final.def)"
	diff release2/pins.txt $(R2_DIR)/pins_1.2.txt && echo "r2-pins-check: PASS, release2/pins.txt is the table of the 1.2 DEF"

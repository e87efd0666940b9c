# Releases 1.4 and 2.1, included by the Makefile. Each is the main flow run
# at full size in its own folder on patched copies of the sources: 1.4 is the
# 1.3 function with the mends of release14/ at 870 ps, 2.1 the 2.0 function
# with the same dispatch and order mends and its own register-bank mend
# (release21/) at 800 ps. Both take their pin shapes from release2/pins.txt,
# the table of the 1.2 DEF, and place spare cells.

TB_FILES := tb/kohuhu_sd_tb.sv tb/kohuhu_sd_tb_ahb.sv tb/ICGx1_ASAP7_75t_L.v
MACRO_MODELS := macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v

# patches of each release over the 1.0 sources
PATCHES_1.2 := eco/rtl.patch eco/tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch
PATCHES_1.3 := $(PATCHES_1.2) eco/eco3_rtl.patch
PATCHES_2.0 := $(PATCHES_1.2) release2/rtl.patch
PATCHES_1.4 := $(PATCHES_1.3) release14/order.patch release14/regs.patch
PATCHES_2.1 := $(PATCHES_2.0) release14/order.patch release21/regs.patch

# patched copies of the RTL, the bench and the register file models
# The 1.2, 1.3 and 2.0 copies are the sources that the unit benches of the
# mends must fail on.
define release_sources
.PHONY: $(1)-sources
$(1)-sources: $(2)/sources.done
$(2)/sources.done: $$(call stamps,$(3) scripts/eco_sources.sh design.json $$(RTL_FILES) $$(TB_FILES) $$(MACRO_MODELS))
	scripts/eco_sources.sh $(2) $(3)
	cp design.json $(2)/design.json
	touch $$@
endef
$(eval $(call release_sources,eco2,build/eco2,$(PATCHES_1.2)))
$(eval $(call release_sources,eco3,build/eco3,$(PATCHES_1.3)))
$(eval $(call release_sources,r2,build/r2,$(PATCHES_2.0)))
$(eval $(call release_sources,r14,build/r14,$(PATCHES_1.4)))
$(eval $(call release_sources,r21,build/r21,$(PATCHES_2.1)))

# flow, checks and views of one release
# $(1) name, $(2) grade, $(3) sign-off configuration, $(4) threshold check flags
define release_flow
$(1)_DIR := build/$(1)
$(1)_CHECKS := build/checks_$(1)
$(1)_MAKE = $$(MAKE) FLOW_DIR=build/$(1) GRADE=$(2) PIN_TABLE=release2/pins.txt SPARES=1 RTL_DIR=build/$(1)/ \
  CHECKS_DIR=build/checks_$(1) SCAN_SHIFT_FLAGS="--spares 'spare_*'" SCAN_TABLE_FLAGS="--spares 'spare_*'" \
  VT_FLAGS="$(4)" -o $$(PLATFORM_DIR)/reduction.txt

.PHONY: $(1) $(1)-synth $(1)-place $(1)-placed $(1)-groute $(1)-ci-flow $(1)-checks $(1)-equiv $(1)-early \
  $(1)-function $(1)-handoff $(1)-pins-check $(1)-power-sources picture-$(1) signoff-$(1) \
  $(1)-test-check-floorplan $(1)-test-check-gds $(1)-test-check-scan $(1)-test-check-vt

$(1)-synth: $(1)-sources platform
	$$($(1)_MAKE) synth
$(1)-place: $(1)-sources platform
	$$($(1)_MAKE) place
$(1)-placed: $(1)-sources platform
	$$($(1)_MAKE) flow-placed
$(1)-groute: $(1)-sources platform
	$$($(1)_MAKE) flow-groute
$(1)-ci-flow: $(1)-sources platform
	$$($(1)_MAKE) ci-flow
$(1): $(1)-sources platform
	$$($(1)_MAKE) final

# pin shapes against the table of the 1.2 DEF
$(1)-pins-check: build/$(1)/final.odb
	python3 scripts/pin_table.py build/$(1)/final.def --out build/$(1)/pins.txt --source "build/$(1)/final.def"
	grep -v '^#' release2/pins.txt > build/$(1)/pins_1.2.txt
	grep -v '^#' build/$(1)/pins.txt | diff build/$(1)/pins_1.2.txt - \
	  && echo "$(1)-pins-check: PASS, every pin shape is that of release2/pins.txt"

# feed points that sign-off reads, against those of the grid stage
$(1)-power-sources: build/$(1)/3_grid.odb
	$$($(1)_MAKE) check-power-sources -o build/$(1)/3_grid.odb

# the project's layout and netlist checks run on copies of this release's
# outputs spoiled on purpose. They take the release's settings and never
# remake a stage: run with the defaults, make would build the 1.0 sources
# into build/$(1) over the release's own databases.
$(1)-test-check-floorplan:
	FLOORPLAN_SPARES='spare_*' $$($(1)_MAKE) test-check-floorplan -o build/$(1)/6_placed.odb
$(1)-test-check-gds:
	$$($(1)_MAKE) test-check-gds -o build/$(1)/final.odb
$(1)-test-check-scan:
	$$($(1)_MAKE) test-check-scan
$(1)-test-check-vt:
	$$($(1)_MAKE) test-check-vt

# checks of the layout and the final netlist
$(1)-checks: $(1)
	$$($(1)_MAKE) check-gds check-scan check-vt -o build/$(1)/final.odb
	python3 scripts/check_floorplan.py --def build/$(1)/final.def --plan build/$(1)/floorplan.json --spares 'spare_*' \
	  --lef $$(PLATFORM_DIR)/asap7_tech_7m.lef $$(PLATFORM_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $$(PLATFORM_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $$(PLATFORM_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $$(PLATFORM_DIR)/fakeregfile_128x64.lef $$(PLATFORM_DIR)/fakeregfile_64x64.lef
	SIMULATE=$$(SIMULATE) python3 scripts/check_reset.py --root build/$(1) --out build/checks_$(1)/reset
	$$(MAKE) $(1)-pins-check $(1)-equiv

# equivalence of the final netlist with the release's RTL
$(1)-equiv: build/$(1)/final.odb
	FLOW_DIR=build/$(1) $$(EQUIVALENCE) build/$(1)/final.v build/$(1)/equiv

# sign-off's function checks on the sources, and its early check on the placement
$(1)-function: $(1)-sources
	signoff run $(3) --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(1)_function -j 4
$(1)-early: build/$(1)/6_placed.odb
	signoff run $(3) --early build/$(1)/placed.def --out build/signoff/$(1)_early -j $$(EARLY_CORES)

# hand-off views
$(1)-handoff: $(1)
	$$($(1)_MAKE) handoff -o build/$(1)/final.odb

# the whole sign-off with the project's checks of the same build
signoff-$(1): $(1)-handoff $(1)-power-sources
	$$(SIGNOFF_RUN) $(3)
	$$(MAKE) $(1)-checks

# routed layout, drawn by openroad from the DEF
picture-$(1): doc/kohuhu_sd_$(1)_routed.png
doc/kohuhu_sd_$(1)_routed.png: $$(call stamps,build/$(1)/final.def flow/picture_routed.tcl)
	@mkdir -p build/$(1)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(1)/final.def PICTURE_PNG=$$@ \
	  openroad -exit -no_init -threads $$(THREADS) flow/picture_routed.tcl > build/$(1)/logs/picture_routed.log 2>&1 \
	  || { tail -20 build/$(1)/logs/picture_routed.log; exit 1; }
endef
$(eval $(call release_flow,r14,1150,signoff/kohuhu_sd_r14.toml,))
$(eval $(call release_flow,r21,1250,signoff/kohuhu_sd_r21.toml,--slvt-flops))

handoff: r14-handoff r21-handoff

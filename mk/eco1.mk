# Release 1.1: the drop flag as a functional ECO on the routed 1.0 database,
# included by the Makefile. The 1.0 sources and scripts build 1.0 as before;
# the patched sources are copies in $(ECO_DIR).

ECO_DIR := build/eco1
ECO_HASH := $(ECO_DIR)/hash
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_CHECKS := build/checks_eco1
TB_FILES := tb/kohuhu_sd_tb.sv tb/kohuhu_sd_tb_ahb.sv tb/ICGx1_ASAP7_75t_L.v
MACRO_MODELS := macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
ECO_RTL := $(addprefix $(ECO_DIR)/,$(RTL_FILES))

.PHONY: eco1 eco1-sources eco1-synth eco1-gds eco1-checks eco1-equiv eco1-handoff eco1-early

$(ECO_HASH)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@
eco_stamps = $(foreach file,$(1),$(ECO_HASH)/$(file).sha256)

define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_REPORTS)/run_times.txt
endef

# patched copies of the RTL, the bench and the register file models
eco1-sources: $(ECO_DIR)/sources.done
$(ECO_DIR)/sources.done: $(call stamps,eco/rtl.patch eco/tb.patch scripts/eco_sources.sh $(RTL_FILES) $(TB_FILES) \
    $(MACRO_MODELS))
	scripts/eco_sources.sh $(ECO_DIR)
	touch $@
$(ECO_RTL): $(ECO_DIR)/sources.done

# synthesis of the patched RTL, with the 1.0 script
eco1-synth: $(ECO_DIR)/synth.v
$(ECO_DIR)/synth.v: $(call eco_stamps,$(ECO_RTL)) $(call stamps,$(SDC) $(SYNTH_SCRIPT) $(PLATFORM_DIR)/asap7_tech_7m.lef \
    $(PLATFORM_DIR)/setRC.tcl) $(HASH)/tools.versions
	@mkdir -p $(ECO_DIR)
	python3 scripts/rtl_files.py | sed 's|^|$(ECO_DIR)/|' > $(ECO_DIR)/rtl_files.txt
	$(call eco_stage,synth,$(SYNTHESIZE) $(ECO_DIR)/rtl_files.txt $(ECO_DIR) $(PLATFORM_DIR))
	python3 scripts/synth_summary.py $@ --max-slvt 35 --out $(ECO_REPORTS)/synth_summary.txt

# the new logic, cut back to what the frozen design has
$(ECO_DIR)/cones.tcl: $(ECO_DIR)/synth.v $(FLOW_DIR)/final.v scripts/eco_cones.py scripts/netlist.py
	python3 scripts/eco_cones.py --patched $(ECO_DIR)/synth.v --frozen $(FLOW_DIR)/final.v --out $@ \
	  --lef $(PLATFORM_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  | tee $(ECO_DIR)/cones.txt

# the ECO on the routed 1.0 database
$(ECO_DIR)/final.odb: $(call eco_stamps,flow/eco1.tcl flow/eco1_spares.tcl $(ECO_DIR)/cones.tcl $(FLOW_DIR)/final.odb \
    $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef $(FLOW_DIR)/reports/scan_chains.txt $(LAYOUT_COMMON) $(SDC) \
    flow/timing_setup.tcl flow/route_checks.tcl) $(HASH)/tools.versions
	cp $(FLOW_DIR)/floorplan.json $(ECO_DIR)/floorplan.json
	$(call eco_stage,eco1,ECO_START=$(FLOW_DIR)/final.odb FLOW_DIR=$(ECO_DIR) $(LAYOUT) flow/eco1.tcl)
	python3 scripts/check_flow.py --flow $(ECO_DIR) --stage eco1 --pending signoff/pending
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_fast.spef: $(ECO_DIR)/final.odb

# GDS and the hand-off views, made by the 1.0 rules on the ECO's folder
eco1-gds: $(ECO_DIR)/final.odb
	$(MAKE) gds FLOW_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.odb -o $(PLATFORM_DIR)/reduction.txt
eco1: $(ECO_DIR)/final.odb eco1-gds
eco1-handoff: eco1
	$(MAKE) handoff FLOW_DIR=$(ECO_DIR) SCAN_TABLE_FLAGS="--spares 'spare_*'" -o $(ECO_DIR)/final.odb \
	  -o $(PLATFORM_DIR)/reduction.txt

# checks of the ECO's layout and netlist
eco1-checks: eco1
	$(MAKE) check-gds check-scan check-vt FLOW_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS) SCAN_SHIFT_FLAGS="--spares 'spare_*'" \
	  -o $(ECO_DIR)/final.odb -o $(PLATFORM_DIR)/reduction.txt
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/final.def --plan $(ECO_DIR)/floorplan.json --spares 'spare_*' \
	  --lef $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/fakeregfile_128x64.lef $(PLATFORM_DIR)/fakeregfile_64x64.lef
	$(MAKE) eco1-equiv

# equivalence of the ECO's netlist with the patched RTL as synthesis read it
eco1-equiv: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) $(EQUIVALENCE) $(ECO_DIR)/final.v $(ECO_DIR)/equiv

eco1-early: $(ECO_DIR)/final.odb
	signoff run signoff/kohuhu_sd_eco1.toml --early $(ECO_DIR)/final.def -j $(EARLY_CORES)

# make handoff builds the views of release 1.1 beside those of 1.0
handoff: eco1-handoff

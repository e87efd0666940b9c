# Release 1.2: the DROPS count fix as a metal-only ECO on the routed 1.1
# database, included by the Makefile. The 1.0 and 1.1 sources and scripts
# build their databases as before; the 1.2 sources are copies in $(ECO2_DIR).

ECO2_DIR := build/eco2
ECO2_HASH := $(ECO2_DIR)/hash
ECO2_LOGS := $(ECO2_DIR)/logs
ECO2_REPORTS := $(ECO2_DIR)/reports
ECO2_CHECKS := build/checks_eco2
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_RTL := $(addprefix $(ECO2_DIR)/,$(RTL_FILES))
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_FUNCTIONS := $(foreach vt,LVT SLVT,$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

.PHONY: eco2 eco2-sources eco2-synth eco2-gds eco2-checks eco2-equiv eco2-handoff eco2-early eco2-masks test-eco2-masks \
  picture-eco2 eco2-spare-table

$(ECO2_HASH)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@
eco2_stamps = $(foreach file,$(1),$(ECO2_HASH)/$(file).sha256)

define eco2_stage
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO2_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO2_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO2_REPORTS)/run_times.txt
endef

# patched copies of the RTL, the bench and the register file models
eco2-sources: $(ECO2_DIR)/sources.done
$(ECO2_DIR)/sources.done: $(call stamps,$(ECO2_PATCHES) scripts/eco_sources.sh $(RTL_FILES) $(TB_FILES) $(MACRO_MODELS))
	scripts/eco_sources.sh $(ECO2_DIR) $(ECO2_PATCHES)
	touch $@
$(ECO2_RTL): $(ECO2_DIR)/sources.done

# synthesis of the patched RTL, with the 1.0 script, for the proof
eco2-synth: $(ECO2_DIR)/synth.v
$(ECO2_DIR)/synth.v: $(call eco2_stamps,$(ECO2_RTL)) $(call stamps,$(SDC) $(SYNTH_SCRIPT) $(PLATFORM_DIR)/asap7_tech_7m.lef \
    $(PLATFORM_DIR)/setRC.tcl) $(HASH)/tools.versions
	@mkdir -p $(ECO2_DIR)
	python3 scripts/rtl_files.py | sed 's|^|$(ECO2_DIR)/|' > $(ECO2_DIR)/rtl_files.txt
	$(call eco2_stage,synth,$(SYNTHESIZE) $(ECO2_DIR)/rtl_files.txt $(ECO2_DIR) $(PLATFORM_DIR))
	python3 scripts/synth_summary.py $@ --max-slvt 35 --out $(ECO2_REPORTS)/synth_summary.txt

# the fix's logic in the spare cells' types, and the spares that take it
$(ECO2_DIR)/fix.v: $(call eco2_stamps,eco/eco2_fix.sv $(SPARE_SYNTH_SCRIPT)) $(HASH)/tools.versions
	$(call eco2_stage,fix,$(SYNTHESIZE_SPARES) eco/eco2_fix.sv sd_drops_fix $@)
$(ECO2_DIR)/spares.tcl: $(ECO2_DIR)/fix.v $(ECO_DIR)/final.odb scripts/eco2_plan.py scripts/netlist.py
	python3 scripts/eco2_plan.py --netlist $(ECO_DIR)/final.v --def $(ECO_DIR)/final.def --fix $(ECO2_DIR)/fix.v \
	  --liberty $(CELL_FUNCTIONS) --chains $(ECO_DIR)/reports/scan_chains.txt --out $@ \
	  --chains-out $(ECO2_REPORTS)/scan_chains.txt > $(ECO2_REPORTS)/eco2_plan.txt
	grep -v '^  engine' $(ECO2_REPORTS)/eco2_plan.txt

# the metal-only ECO on the routed 1.1 database
$(ECO2_DIR)/final.odb: $(call eco2_stamps,flow/eco2.tcl $(ECO2_DIR)/spares.tcl $(ECO_DIR)/final.odb \
    $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_fast.spef $(LAYOUT_COMMON) $(SDC) flow/timing_setup.tcl \
    flow/route_checks.tcl) $(HASH)/tools.versions
	cp $(ECO_DIR)/floorplan.json $(ECO2_DIR)/floorplan.json
	$(call eco2_stage,eco2,ECO_START=$(ECO_DIR)/final.odb FLOW_DIR=$(ECO2_DIR) $(LAYOUT) flow/eco2.tcl)
	python3 scripts/check_flow.py --flow $(ECO2_DIR) --stage eco2 --pending signoff/pending
$(ECO2_DIR)/final.def $(ECO2_DIR)/final.v $(ECO2_DIR)/final_slow.spef $(ECO2_DIR)/final_fast.spef: $(ECO2_DIR)/final.odb

# GDS and the hand-off views, made by the 1.0 rules on the ECO's folder
eco2-gds: $(ECO2_DIR)/final.odb
	$(MAKE) gds FLOW_DIR=$(ECO2_DIR) -o $(ECO2_DIR)/final.odb -o $(PLATFORM_DIR)/reduction.txt
eco2: $(ECO2_DIR)/synth.v $(ECO2_DIR)/final.odb eco2-gds
eco2-handoff: eco2
	$(MAKE) handoff FLOW_DIR=$(ECO2_DIR) SCAN_TABLE_FLAGS="--spares 'spare_*'" -o $(ECO2_DIR)/final.odb \
	  -o $(PLATFORM_DIR)/reduction.txt

# masks that 1.2 changes: only metal and via layers may differ from 1.1
eco2-masks: eco2
	python3 scripts/compare_masks.py $(ECO_DIR)/final.gds $(ECO2_DIR)/final.gds | tee $(ECO2_REPORTS)/masks.txt
test-eco2-masks: eco1
	python3 scripts/test_compare_masks.py $(ECO_DIR)/final.gds

# checks of the ECO's layout and netlist
eco2-checks: eco2
	$(MAKE) check-gds check-scan check-vt FLOW_DIR=$(ECO2_DIR) CHECKS_DIR=$(ECO2_CHECKS) SCAN_SHIFT_FLAGS="--spares 'spare_*'" \
	  -o $(ECO2_DIR)/final.odb -o $(PLATFORM_DIR)/reduction.txt
	python3 scripts/check_floorplan.py --def $(ECO2_DIR)/final.def --plan $(ECO2_DIR)/floorplan.json --spares 'spare_*' \
	  --lef $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/fakeregfile_128x64.lef $(PLATFORM_DIR)/fakeregfile_64x64.lef
	$(MAKE) eco2-masks

# equivalence of the ECO's netlist with the patched RTL as synthesis read it
# It ends without a proof (runs/eco2.rst), so it is not among the checks
# above; sign-off's equiv check proves the netlist against the synthesis.
eco2-equiv: $(ECO2_DIR)/final.odb $(ECO2_DIR)/synth.v
	FLOW_DIR=$(ECO2_DIR) $(EQUIVALENCE) $(ECO2_DIR)/final.v $(ECO2_DIR)/equiv

eco2-early: $(ECO2_DIR)/final.odb
	signoff run signoff/kohuhu_sd_eco2.toml --early $(ECO2_DIR)/final.def -j $(EARLY_CORES)

# make handoff builds the views of release 1.2 beside those of 1.0 and 1.1
handoff: eco2-handoff

# picture of the fix: the spare cells it took, one colour an engine, and the
# wires of its nets, drawn by openroad's GUI from the ECO's DEF
ECO2_PICTURE := doc/kohuhu_sd_eco2.png
picture-eco2: $(ECO2_PICTURE)
$(ECO2_PICTURE): $(call eco2_stamps,$(ECO2_DIR)/final.def flow/picture_eco2.tcl)
	@mkdir -p $(ECO2_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_DIR)/final.def PICTURE_PNG=$@ \
	  openroad -no_init -threads $(THREADS) -gui flow/picture_eco2.tcl > $(ECO2_LOGS)/picture_eco2.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/picture_eco2.log; exit 1; }

# table of the spare cells that the fix took, for the run record
eco2-spare-table: $(ECO2_DIR)/final.odb
	python3 scripts/eco2_spare_table.py --plan $(ECO2_REPORTS)/eco2_plan.txt --record $(ECO2_REPORTS)/eco2.txt \
	  --netlist $(ECO2_DIR)/final.v --def $(ECO2_DIR)/final.def --out runs/eco2_spares.csv

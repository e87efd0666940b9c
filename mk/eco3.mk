# Release 1.3: the core reset crossing fixed as a metal-only ECO on the
# routed 1.2 database, included by the Makefile. The 1.0 to 1.2 sources and
# scripts build their databases as before; the 1.3 sources are copies in
# $(ECO3_DIR).

ECO3_DIR := build/eco3
ECO3_HASH := $(ECO3_DIR)/hash
ECO3_LOGS := $(ECO3_DIR)/logs
ECO3_REPORTS := $(ECO3_DIR)/reports
ECO3_CHECKS := build/checks_eco3
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3_rtl.patch
ECO3_RTL := $(addprefix $(ECO3_DIR)/,$(RTL_FILES))

.PHONY: eco3 eco3-sources eco3-synth eco3-plan eco3-gds eco3-checks eco3-equiv eco3-handoff eco3-early \
  eco3-function eco3-masks eco3-reset eco3-netlist-check picture-eco3 signoff-1.3

$(ECO3_HASH)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@
eco3_stamps = $(foreach file,$(1),$(ECO3_HASH)/$(file).sha256)

define eco3_stage
	@mkdir -p $(ECO3_LOGS) $(ECO3_REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO3_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO3_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO3_REPORTS)/run_times.txt
endef

# patched copies of the RTL, the bench and the register file models
eco3-sources: $(ECO3_DIR)/sources.done
$(ECO3_DIR)/sources.done: $(call stamps,$(ECO3_PATCHES) scripts/eco_sources.sh design.json $(RTL_FILES) $(TB_FILES) \
    $(MACRO_MODELS))
	scripts/eco_sources.sh $(ECO3_DIR) $(ECO3_PATCHES)
	cp design.json $(ECO3_DIR)/design.json
	touch $@
$(ECO3_RTL): $(ECO3_DIR)/sources.done

# synthesis of the patched RTL, with the 1.0 script, for sign-off's proofs
eco3-synth: $(ECO3_DIR)/synth.v
$(ECO3_DIR)/synth.v: $(call eco3_stamps,$(ECO3_RTL)) $(call stamps,$(SDC) $(SYNTH_SCRIPT) $(PLATFORM_DIR)/asap7_tech_7m.lef \
    $(PLATFORM_DIR)/setRC.tcl) $(HASH)/tools.versions
	@mkdir -p $(ECO3_DIR)
	python3 scripts/rtl_files.py | sed 's|^|$(ECO3_DIR)/|' > $(ECO3_DIR)/rtl_files.txt
	$(call eco3_stage,synth,$(SYNTHESIZE) $(ECO3_DIR)/rtl_files.txt $(ECO3_DIR) $(PLATFORM_DIR))
	python3 scripts/synth_summary.py $@ --max-slvt 35 --out $(ECO3_REPORTS)/synth_summary.txt

# the spares that the fix takes, chosen by query on the routed 1.2 database
eco3-plan: $(ECO3_REPORTS)/eco3_plan.txt
$(ECO3_REPORTS)/eco3_plan.txt: $(call eco3_stamps,flow/eco3.tcl $(ECO2_DIR)/final.odb $(LAYOUT_COMMON) $(SDC) \
    flow/timing_setup.tcl flow/route_checks.tcl) $(HASH)/tools.versions
	$(call eco3_stage,eco3_plan,ECO3_PLAN_ONLY=1 ECO_START=$(ECO2_DIR)/final.odb FLOW_DIR=$(ECO3_DIR) $(LAYOUT) flow/eco3.tcl)
	cat $@

# the metal-only ECO on the routed 1.2 database
# The fix's flops stay off the chains, so the chains are those of 1.2, and
# the scan shift check reads their table from there.
$(ECO3_DIR)/final.odb: $(call eco3_stamps,flow/eco3.tcl $(ECO2_DIR)/final.odb $(ECO2_DIR)/final_slow.spef \
    $(ECO2_DIR)/final_fast.spef $(ECO2_REPORTS)/scan_chains.txt $(LAYOUT_COMMON) $(SDC) flow/timing_setup.tcl flow/route_checks.tcl) $(HASH)/tools.versions
	cp $(ECO2_DIR)/floorplan.json $(ECO3_DIR)/floorplan.json
	@mkdir -p $(ECO3_REPORTS)
	cp $(ECO2_REPORTS)/scan_chains.txt $(ECO3_REPORTS)/scan_chains.txt
	$(call eco3_stage,eco3,ECO_START=$(ECO2_DIR)/final.odb FLOW_DIR=$(ECO3_DIR) $(LAYOUT) flow/eco3.tcl)
	python3 scripts/check_flow.py --flow $(ECO3_DIR) --stage eco3 --pending signoff/pending
$(ECO3_DIR)/final.def $(ECO3_DIR)/final.v $(ECO3_DIR)/final_slow.spef $(ECO3_DIR)/final_fast.spef: $(ECO3_DIR)/final.odb

# GDS and the hand-off views, made by the 1.0 rules on the ECO's folder
eco3-gds: $(ECO3_DIR)/final.odb
	$(MAKE) gds FLOW_DIR=$(ECO3_DIR) -o $(ECO3_DIR)/final.odb -o $(PLATFORM_DIR)/reduction.txt
eco3: eco3-sources $(ECO3_DIR)/synth.v $(ECO3_DIR)/final.odb eco3-gds
eco3-handoff: eco3
	$(MAKE) handoff FLOW_DIR=$(ECO3_DIR) SCAN_TABLE_FLAGS="--spares 'spare_*'" -o $(ECO3_DIR)/final.odb \
	  -o $(PLATFORM_DIR)/reduction.txt

# masks that 1.3 changes: only metal and via layers may differ from 1.2
eco3-masks: eco3 eco2
	python3 scripts/compare_masks.py $(ECO2_DIR)/final.gds $(ECO3_DIR)/final.gds | tee $(ECO3_REPORTS)/masks.txt

# reset from an unknown state, with the two flops after the catch uncleared
eco3-reset: eco3-sources
	SIMULATE=$(SIMULATE) python3 scripts/check_reset.py --root $(ECO3_DIR) --out $(ECO3_CHECKS)/reset

# the routed netlist through a core-only reset with no register writes, and
# a copy with the two spare flops below a clock gate, which must fail
eco3-netlist-check: $(ECO3_DIR)/final.odb
	$(MAKE) -C tests/netlist core-reset-netlist-check NETLIST=$(CURDIR)/$(ECO3_DIR)/final.v \
	  OUT=$(CURDIR)/$(ECO3_CHECKS)/core_reset_netlist FLOPS="spare_r3_c10_flop0 spare_r3_c10_flop1"

# checks of the ECO's layout and netlist
eco3-checks: eco3
	$(MAKE) check-gds check-scan check-vt FLOW_DIR=$(ECO3_DIR) CHECKS_DIR=$(ECO3_CHECKS) SCAN_SHIFT_FLAGS="--spares 'spare_*'" \
	  -o $(ECO3_DIR)/final.odb -o $(PLATFORM_DIR)/reduction.txt
	python3 scripts/check_floorplan.py --def $(ECO3_DIR)/final.def --plan $(ECO3_DIR)/floorplan.json --spares 'spare_*' \
	  --lef $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/fakeregfile_128x64.lef $(PLATFORM_DIR)/fakeregfile_64x64.lef
	$(MAKE) eco3-reset eco3-netlist-check eco3-masks

# equivalence of the ECO's netlist with the 1.3 RTL
# It ends without a proof, as for 1.2 (tools/README.rst), so it is not among
# the checks above; sign-off's equiv check proves the netlist against the
# 1.3 synthesis.
eco3-equiv: $(ECO3_DIR)/final.odb $(ECO3_DIR)/synth.v
	FLOW_DIR=$(ECO3_DIR) $(EQUIVALENCE) $(ECO3_DIR)/final.v $(ECO3_DIR)/equiv

# sign-off's early check on the ECO's DEF and its function checks on the sources
eco3-early: $(ECO3_DIR)/final.odb
	signoff run signoff/kohuhu_sd_eco3.toml --early $(ECO3_DIR)/final.def --out build/signoff/eco3_early -j $(EARLY_CORES)
eco3-function: eco3-sources
	signoff run signoff/kohuhu_sd_eco3.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_eco3_function -j 4

# make handoff builds the views of release 1.3 beside those of 1.0 to 1.2
handoff: eco3-handoff

# picture of the fix: the spare cells it took and the wires of its nets,
# drawn by openroad's GUI from the ECO's DEF
ECO3_PICTURE := doc/kohuhu_sd_eco3.png
picture-eco3: $(ECO3_PICTURE)
$(ECO3_PICTURE): $(call eco3_stamps,$(ECO3_DIR)/final.def flow/picture_eco3.tcl)
	@mkdir -p $(ECO3_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO3_DIR)/final.def PICTURE_PNG=$@ \
	  openroad -no_init -threads $(THREADS) -gui flow/picture_eco3.tcl > $(ECO3_LOGS)/picture_eco3.log 2>&1 \
	  || { tail -20 $(ECO3_LOGS)/picture_eco3.log; exit 1; }

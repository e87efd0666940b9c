# Views for chip integration, all from the routed database in $(FLOW_DIR)

HANDOFF := $(FLOW_DIR)/handoff
HANDOFF_WORK := $(FLOW_DIR)/handoff_work
VIEW_CORNERS := slow typ fast
MODES := func shift
STACK_COPIES := asap7_tech_7m.lef rcx_patterns.rules setRC.tcl asap7.lyp reduction.txt
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,kohuhu_sd.gds kohuhu_sd.odb kohuhu_sd.def kohuhu_sd.v \
  kohuhu_sd.lef kohuhu_sd_pins.txt kohuhu_sd_scan_chains.txt \
  $(foreach corner,$(VIEW_CORNERS),kohuhu_sd_$(corner).lib kohuhu_sd_$(corner).spef) \
  $(foreach mode,$(MODES),kohuhu_sd_$(mode).sdc)) \
  $(addprefix $(HANDOFF)/stack/,$(STACK_COPIES) asap7.lyt asap7_7m_layers.txt command.txt)
COMMIT = $$(git describe --always --dirty 2>/dev/null || echo "outside git")

handoff: $(HANDOFF)/manifest.sha256

$(HANDOFF)/manifest.sha256: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) --commit "$(COMMIT)" --source $(FLOW_DIR)

# copies of the routed database
# The layer check runs on the flow's GDS each time, before its copy.
$(HANDOFF)/kohuhu_sd.gds: $(FLOW_DIR)/final.gds | check-gds
$(HANDOFF)/kohuhu_sd.%: $(FLOW_DIR)/final.%
	@mkdir -p $(dir $@)
	cp $< $@

# abstract
# floorplan.json, like the stitching report that the scan table reads, is
# written long before final.odb. Neither is a prerequisite, so that the
# hand-off never starts the flow again on their account.
$(HANDOFF_WORK)/kohuhu_sd_shapes.lef: $(call stamps,flow/abstract.tcl $(FLOW_DIR)/final.odb) $(HASH)/tools.versions
	$(call run_stage,abstract,$(LAYOUT) flow/abstract.tcl)
$(HANDOFF)/kohuhu_sd.lef: $(HANDOFF_WORK)/kohuhu_sd_shapes.lef scripts/handoff_lef.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff_lef.py --lef $< --floorplan $(FLOW_DIR)/floorplan.json --out $@ \
	  --pins $(HANDOFF)/kohuhu_sd_pins.txt
$(HANDOFF)/kohuhu_sd_pins.txt: $(HANDOFF)/kohuhu_sd.lef

# constraints of each mode, written flat
$(HANDOFF)/kohuhu_sd_%.sdc: $(call stamps,flow/handoff_sdc.tcl $(LAYOUT_COMMON) $(SDC) $(FLOW_DIR)/final.odb \
    $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef) $(HASH)/tools.versions
	@mkdir -p $(dir $@)
	$(call run_stage,handoff_sdc_$*,HANDOFF_MODE=$* $(LAYOUT) flow/handoff_sdc.tcl)
	@if grep -qE '^\s*source\s' $@; then echo "handoff: $@ still sources a file"; exit 1; fi

# parasitics
# The kit's extraction rules hold one model, so the flow's two corner files
# are one extraction, which also stands for the typical corner.
$(HANDOFF)/kohuhu_sd_%.spef: $(FLOW_DIR)/final_%.spef
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/kohuhu_sd_typ.spef: $(FLOW_DIR)/final_slow.spef $(PLATFORM_DIR)/rcx_patterns.rules
	@test "$$(grep -c '^DensityModel' $(PLATFORM_DIR)/rcx_patterns.rules)" = 1 \
	  || { echo "handoff: the extraction rules hold several models; extract the typical one"; exit 1; }
	@mkdir -p $(dir $@)
	cp $< $@

# timing models, one corner a session
$(HANDOFF)/kohuhu_sd_%.lib: $(call stamps,flow/timing_view.tcl $(PLATFORM_FILES) $(FLOW_DIR)/final.odb) \
    $(HANDOFF)/kohuhu_sd_func.sdc $(HANDOFF)/kohuhu_sd_%.spef $(HASH)/tools.versions
	$(call run_stage,timing_view_$*,VIEW_CORNER=$* $(LAYOUT) flow/timing_view.tcl)

# scan chains, traced in the handed-off netlist
$(HANDOFF)/kohuhu_sd_scan_chains.txt: $(HANDOFF)/kohuhu_sd.v $(HANDOFF)/kohuhu_sd_shift.sdc \
    scripts/handoff_scan_table.py scripts/scan_shift.py scripts/netlist.py
	python3 scripts/handoff_scan_table.py --netlist $< --report $(REPORTS)/scan_chains.txt \
	  --sdc $(HANDOFF)/kohuhu_sd_shift.sdc --out $@ $(SCAN_TABLE_FLAGS)

# stack set-up
# The KLayout technology names its LEF by a full path in the build folder.
# KLayout takes a relative path from the folder of the DEF that it reads, so
# the copy names the LEF as seen from the hand-off folder, where the DEF is.
$(addprefix $(HANDOFF)/stack/,$(STACK_COPIES)): $(HANDOFF)/stack/%: $(PLATFORM_DIR)/%
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/stack/asap7.lyt: $(PLATFORM_DIR)/asap7.lyt
	@mkdir -p $(dir $@)
	sed 's|<lef-files>[^<]*</lef-files>|<lef-files>stack/asap7_tech_7m.lef</lef-files>|' $< > $@
	grep -q '<lef-files>stack/asap7_tech_7m.lef</lef-files>' $@
$(HANDOFF)/stack/asap7_7m_layers.txt: $(PLATFORM_DIR)/asap7.lyt scripts/handoff_layer_map.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff_layer_map.py --lyt $< --out $@
$(HANDOFF)/stack/command.txt: $(PLATFORM_DIR)/reduction.txt
	@mkdir -p $(dir $@)
	kit=$$(sed -n 's/^kit: //p' $<); test -n "$$kit" || { echo "handoff: no kit named in $<"; exit 1; }; \
	{ echo "The seven-metal stack set-up is made from the installed ASAP7 kit, in the"; \
	  echo "Kohuhu-SD repository at commit $(COMMIT), by"; \
	  echo ""; \
	  echo "  python3 scripts/make_platform.py --kit $$kit --out FOLDER"; \
	  echo ""; \
	  echo "(make platform does the same into build/platform). The layer map is then"; \
	  echo "read from asap7.lyt by scripts/handoff_layer_map.py, and the copy of"; \
	  echo "asap7.lyt here names its LEF as stack/asap7_tech_7m.lef, which KLayout"; \
	  echo "finds from the hand-off folder, where the DEF lies."; } > $@

# Kohuhu-SD build: reduced platform, synthesis, floorplan and placement

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
PLATFORM_DIR := build/platform
FLOW_DIR := build/flow
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
HASH := $(FLOW_DIR)/hash
export FLOW_HOME THREADS PLATFORM_DIR FLOW_DIR

include tools/tools.mk

.PHONY: all platform synth floorplan place check-floorplan test-check-floorplan early picture clean-flow FORCE
all: place

# content stamps
# A stage is redone when the content of an input changes, not its date: each
# input has a stamp that is rewritten only when its hash differs.
$(HASH)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@
stamps = $(foreach file,$(1),$(HASH)/$(file).sha256)

$(HASH)/tools.versions: FORCE
	@mkdir -p $(dir $@)
	@{ $(TOOL_VERSIONS); } 2>&1 | cmp -s - $@ 2>/dev/null || { $(TOOL_VERSIONS); } > $@ 2>&1

# run one stage with its log and run time
define run_stage
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/run_times.txt
endef

# reduced stack
PLATFORM_FILES := $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/asap7.lyt $(PLATFORM_DIR)/asap7.lyp
platform: $(PLATFORM_DIR)/reduction.txt
$(PLATFORM_DIR)/reduction.txt: $(call stamps,scripts/make_platform.py)
	python3 scripts/make_platform.py --out $(PLATFORM_DIR)
$(PLATFORM_FILES): $(PLATFORM_DIR)/reduction.txt

# synthesis
RTL_FILES := $(shell python3 scripts/rtl_files.py 2>/dev/null)
SDC := constraints/kohuhu_sd.sdc
synth: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/synth.v: $(call stamps,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) scripts/synth_summary.py \
    $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/setRC.tcl) $(HASH)/tools.versions
	@mkdir -p $(FLOW_DIR)
	python3 scripts/rtl_files.py > $(FLOW_DIR)/rtl_files.txt
	$(call run_stage,synth,$(SYNTHESIZE) $(FLOW_DIR)/rtl_files.txt $(FLOW_DIR) $(PLATFORM_DIR))
	python3 scripts/synth_summary.py $@ --max-slvt 35 --out $(REPORTS)/synth_summary.txt

# layout stages
# Each stage reads the database of the one before and writes its own.
LAYOUT_COMMON := flow/libraries.tcl $(PLATFORM_FILES)
define layout_stage
$(FLOW_DIR)/$(1): $(call stamps,flow/$(2).tcl $(LAYOUT_COMMON) $(3)) $(HASH)/tools.versions
	$$(call run_stage,$(2),$(LAYOUT) flow/$(2).tcl)
endef
$(eval $(call layout_stage,1_floorplan.odb,floorplan,$(FLOW_DIR)/synth.v $(SDC)))
$(eval $(call layout_stage,2_macros.odb,macros,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_grid.odb,grid,$(FLOW_DIR)/2_macros.odb))
$(eval $(call layout_stage,4_scan.odb,scan_swap,$(FLOW_DIR)/3_grid.odb))
$(eval $(call layout_stage,5_global.odb,global_place,$(FLOW_DIR)/4_scan.odb $(SDC)))
$(eval $(call layout_stage,5_stitched.odb,scan_stitch,$(FLOW_DIR)/5_global.odb))
$(eval $(call layout_stage,6_placed.odb,detail_place,$(FLOW_DIR)/5_stitched.odb $(SDC)))
$(FLOW_DIR)/floorplan.json: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/power_sources.toml: $(FLOW_DIR)/3_grid.odb
$(FLOW_DIR)/placed.def: $(FLOW_DIR)/6_placed.odb

# worst path of each loop stage
$(REPORTS)/stages.txt: $(call stamps,flow/report_stages.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/6_placed.odb $(SDC)) \
    $(HASH)/tools.versions
	$(call run_stage,report_stages,$(LAYOUT) flow/report_stages.tcl)

floorplan: $(FLOW_DIR)/3_grid.odb
place: $(FLOW_DIR)/6_placed.odb $(REPORTS)/stages.txt

# checks
check-floorplan: $(FLOW_DIR)/6_placed.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --plan $(FLOW_DIR)/floorplan.json \
	  --lef $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/fakeregfile_128x64.lef $(PLATFORM_DIR)/fakeregfile_64x64.lef

test-check-floorplan: $(FLOW_DIR)/6_placed.odb
	python3 scripts/test_check_floorplan.py

early: $(FLOW_DIR)/6_placed.odb
	signoff run signoff/kohuhu_sd.toml --early $(FLOW_DIR)/placed.def

# layout pictures, drawn by openroad from the DEF
PICTURE := doc/kohuhu_sd_placement.png
picture: $(PICTURE)
$(PICTURE): $(call stamps,$(FLOW_DIR)/placed.def flow/picture.tcl)
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$@ \
	  CONGESTION_PNG=$(REPORTS)/congestion.png \
	  openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

clean-flow:
	rm -rf $(FLOW_DIR) $(PLATFORM_DIR)

# Kohuhu-SD build: reduced platform, synthesis, floorplan and placement

FLOW_HOME ?= /opt/orfs/flow
# The release databases were made at 8 threads; the router's results follow the
# count, so it is pinned.
THREADS ?= 8
SIGNOFF_CORES ?= 4
# cores of sign-off's early checks, pinned so that CI's steps fit the machine
EARLY_CORES ?= 4
SIGNOFF_FLAGS ?= --record
PLATFORM_DIR := build/platform
FLOW_DIR := build/flow
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
HASH := $(FLOW_DIR)/hash
export FLOW_HOME THREADS PLATFORM_DIR FLOW_DIR

include tools/tools.mk

.PHONY: all ci shared-stamps flow-placed flow-groute flow-final signoff check-power-sources platform synth floorplan place cts route eco final gds check-gds test-check-gds handoff equiv ci-flow check-floorplan test-check-floorplan early picture picture-routed picture-floorplan clean-flow FORCE
all: r14 r21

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
  $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/asap7.lyt $(PLATFORM_DIR)/asap7.lyp \
  $(PLATFORM_DIR)/fakeregfile_128x64_assumed_power.lib $(PLATFORM_DIR)/fakeregfile_64x64_assumed_power.lib
platform: $(PLATFORM_DIR)/reduction.txt
$(PLATFORM_DIR)/reduction.txt: $(call stamps,scripts/make_platform.py)
	python3 scripts/make_platform.py --out $(PLATFORM_DIR)
$(PLATFORM_FILES): $(PLATFORM_DIR)/reduction.txt

# speed grade
# Releases 1.0 to 1.2 are the 1.15 GHz grade, the default. Release 2.0's
# rules (mk/release2.mk) run this Makefile again with GRADE=1250, its own
# FLOW_DIR and RTL_DIR, the folder of its patched sources. The grade's
# settings are a stamp of their own, so a stage is redone when they change.
GRADE ?= 1150
CORE_PERIOD_1150 := 870
CORE_PERIOD_1250 := 800
CORE_PERIOD := $(CORE_PERIOD_$(GRADE))
ifeq ($(CORE_PERIOD),)
$(error no speed grade $(GRADE))
endif
export GRADE CORE_PERIOD
# A release's pin table and spares (PIN_TABLE, SPARES) go into the same stamp.
PIN_TABLE ?=
SPARES ?=
export PIN_TABLE SPARES
GRADE_SETTINGS := GRADE=$(GRADE) CORE_PERIOD=$(CORE_PERIOD)$(if $(PIN_TABLE), PIN_TABLE=$(PIN_TABLE))$(if $(SPARES), SPARES=$(SPARES))
GRADE_STAMP := $(HASH)/grade.txt
$(HASH)/grade.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(GRADE_SETTINGS)" | cmp -s - $@ 2>/dev/null \
	  || echo "$(GRADE_SETTINGS)" > $@

# synthesis
RTL_DIR ?=
RTL_FILES := $(shell python3 scripts/rtl_files.py 2>/dev/null)
RTL_SOURCES := $(addprefix $(RTL_DIR),$(RTL_FILES))
SDC := constraints/kohuhu_sd.sdc
synth: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/synth.v: $(call stamps,$(RTL_SOURCES) $(SDC) $(SYNTH_SCRIPT) scripts/synth_summary.py \
    $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/setRC.tcl) $(HASH)/tools.versions $(GRADE_STAMP)
	@mkdir -p $(FLOW_DIR)
	python3 scripts/rtl_files.py | sed 's|^|$(RTL_DIR)|' > $(FLOW_DIR)/rtl_files.txt
	$(call run_stage,synth,$(SYNTHESIZE) $(FLOW_DIR)/rtl_files.txt $(FLOW_DIR) $(PLATFORM_DIR))
	python3 scripts/synth_summary.py $@ --max-slvt 35 --out $(REPORTS)/synth_summary.txt

# layout stages
# Each stage reads the database of the one before and writes its own.
LAYOUT_COMMON := flow/libraries.tcl $(PLATFORM_FILES)
define layout_stage
$(FLOW_DIR)/$(1): $(call stamps,flow/$(2).tcl $(LAYOUT_COMMON) $(3)) $(HASH)/tools.versions $(GRADE_STAMP)
	$$(call run_stage,$(2),$(LAYOUT) flow/$(2).tcl)
endef
$(eval $(call layout_stage,1_floorplan.odb,floorplan,$(FLOW_DIR)/synth.v $(SDC)))
$(eval $(call layout_stage,2_macros.odb,macros,$(FLOW_DIR)/1_floorplan.odb release2/pins.txt))
$(eval $(call layout_stage,3_grid.odb,grid,$(FLOW_DIR)/2_macros.odb))
$(eval $(call layout_stage,4_scan.odb,scan_swap,$(FLOW_DIR)/3_grid.odb))
$(eval $(call layout_stage,5_global.odb,global_place,$(FLOW_DIR)/4_scan.odb $(SDC)))
$(eval $(call layout_stage,5_stitched.odb,scan_stitch,$(FLOW_DIR)/5_global.odb))
$(eval $(call layout_stage,6_placed.odb,detail_place,$(FLOW_DIR)/5_stitched.odb $(SDC) flow/spares.tcl flow/eco1_spares.tcl))
$(eval $(call layout_stage,7_cts.odb,cts,$(FLOW_DIR)/6_placed.odb $(SDC) flow/timing_setup.tcl $(LAYOUT_HOOKS)))
$(eval $(call layout_stage,8_groute.odb,global_route,$(FLOW_DIR)/7_cts.odb $(SDC) flow/timing_setup.tcl flow/route_layers.tcl))
$(eval $(call layout_stage,9_route.odb,detail_route,$(FLOW_DIR)/8_groute.odb $(REPORTS)/groute_check.txt $(SDC) \
  flow/timing_setup.tcl flow/route_checks.tcl))
$(eval $(call layout_stage,10_eco.odb,eco,$(FLOW_DIR)/9_route.odb $(SDC) flow/timing_setup.tcl flow/route_checks.tcl))
$(eval $(call layout_stage,final.odb,final,$(FLOW_DIR)/10_eco.odb $(SDC) flow/timing_setup.tcl flow/route_checks.tcl))
$(FLOW_DIR)/route.def $(FLOW_DIR)/droute_slow.spef: $(FLOW_DIR)/9_route.odb

# Detailed routing starts only from a global route without overflow.
$(REPORTS)/groute_check.txt: $(FLOW_DIR)/8_groute.odb scripts/check_flow.py
	python3 scripts/check_flow.py --flow $(FLOW_DIR) --stage groute --pending signoff/pending > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef: $(FLOW_DIR)/final.odb
$(FLOW_DIR)/floorplan.json: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/power_sources.toml: $(FLOW_DIR)/3_grid.odb
$(FLOW_DIR)/placed.def: $(FLOW_DIR)/6_placed.odb

# worst path of each loop stage
$(REPORTS)/stages.txt: $(call stamps,flow/report_stages.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/6_placed.odb $(SDC)) \
    $(HASH)/tools.versions
	$(call run_stage,report_stages,$(LAYOUT) flow/report_stages.tcl)

# every path class into or out of a register file
$(REPORTS)/register_file_paths.txt: $(call stamps,flow/report_register_file_paths.tcl flow/report_stages.tcl \
    $(LAYOUT_COMMON) $(FLOW_DIR)/6_placed.odb $(SDC)) $(HASH)/tools.versions
	$(call run_stage,report_register_file_paths,$(LAYOUT) flow/report_register_file_paths.tcl)

floorplan: $(FLOW_DIR)/3_grid.odb
place: $(FLOW_DIR)/6_placed.odb $(REPORTS)/stages.txt $(REPORTS)/register_file_paths.txt

# skew and insertion of each clock, registers and register files apart
define clock_report
$(REPORTS)/clocks_$(1).txt: $(call stamps,flow/report_clocks.tcl flow/timing_setup.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/$(2) $(SDC)) \
    $(HASH)/tools.versions
	$$(call run_stage,clocks_$(1),CLOCK_STAGE=$(1) CLOCK_DB=$(2) $(3) $(LAYOUT) flow/report_clocks.tcl)
endef
$(eval $(call clock_report,cts,7_cts.odb))
$(eval $(call clock_report,final,final.odb,CLOCK_SPEF=final))

cts: $(FLOW_DIR)/7_cts.odb $(REPORTS)/clocks_cts.txt
route: $(FLOW_DIR)/9_route.odb $(REPORTS)/droute_recorded.txt
eco: $(FLOW_DIR)/10_eco.odb $(REPORTS)/eco_recorded.txt
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(REPORTS)/clocks_final.txt $(REPORTS)/final_recorded.txt

# one row in runs/runs.csv for each new routed database
$(REPORTS)/droute_recorded.txt: $(FLOW_DIR)/9_route.odb
$(REPORTS)/eco_recorded.txt: $(FLOW_DIR)/10_eco.odb
$(REPORTS)/final_recorded.txt: $(FLOW_DIR)/final.odb
$(REPORTS)/%_recorded.txt:
	python3 scripts/record_run.py --flow $(FLOW_DIR) --stage $* > $@

# GDS
# KLayout streams the final DEF with the kit's cell layouts. The register
# files have no layout and stay empty cells (see scripts/def_to_gds.py).
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(call stamps,$(FLOW_DIR)/final.def scripts/def_to_gds.py $(PLATFORM_DIR)/asap7.lyt)
	$(call run_stage,gds,python3 scripts/def_to_gds.py --def $(FLOW_DIR)/final.def --lyt $(PLATFORM_DIR)/asap7.lyt \
	  --lef $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/fakeregfile_128x64.lef $(PLATFORM_DIR)/fakeregfile_64x64.lef \
	  --gds $(CELL_GDS) --allow-empty 'fakeregfile_.*' --out $@)

# layer check of the GDS, and its own test on a bad copy
check-gds: $(FLOW_DIR)/final.gds
	python3 scripts/check_gds_layers.py $(FLOW_DIR)/final.gds
test-check-gds: $(FLOW_DIR)/final.gds
	python3 scripts/test_check_gds_layers.py $(FLOW_DIR)/final.gds

# equivalence of the final netlist with the RTL
equiv: $(FLOW_DIR)/final.odb
	$(EQUIVALENCE) $(FLOW_DIR)/final.v $(FLOW_DIR)/equiv

# the flow as CI runs it: through detailed routing and the timing ECO's
# route, then the checks of that database
ci-flow: $(FLOW_DIR)/10_eco.odb
	python3 scripts/check_flow.py --flow $(FLOW_DIR) --stage eco --pending signoff/pending

# the placed design and the final database with its GDS, which CI builds as
# steps of their own so that the checks of each start as soon as it exists
# the content stamps that the 1.0 synthesis and the ECOs' synthesis share,
# which CI writes before those start side by side
shared-stamps: $(call stamps,$(SDC) $(SYNTH_SCRIPT) $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/setRC.tcl) \
    $(HASH)/tools.versions
flow-placed: $(FLOW_DIR)/6_placed.odb
flow-groute: $(FLOW_DIR)/8_groute.odb
flow-final: $(FLOW_DIR)/final.gds

# feed points
# Sign-off reads the committed copy of the feed points that the grid stage
# writes, so the two must agree.
check-power-sources: $(FLOW_DIR)/power_sources.toml
	@cmp -s $< signoff/kohuhu_sd.power.toml || { echo "signoff/kohuhu_sd.power.toml differs from $<: copy it"; exit 1; }

# the whole sign-off, outside CI: both releases from a clean checkout to GDS
# and their hand-off views, the sign-off command on each configuration and
# the project's own checks of the same build, one release at a time (two
# whole runs side by side took this machine's 47 GB). Each release also has
# a target of its own, since the two runs take longer than a working session
# together. Releases 1.0 to 1.3 and 2.0 are built and signed off at the
# commit that the README names.
SIGNOFF_RUN = signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff: signoff-r21 signoff-r14

# what every landing runs: the README's test command, its steps scheduled by
# dependency (scripts/ci.py)
ci:
	$${PYTHON:-python3} scripts/ci.py

# checks
check-floorplan: $(FLOW_DIR)/6_placed.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --plan $(FLOW_DIR)/floorplan.json \
	  --lef $(PLATFORM_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/fakeregfile_128x64.lef $(PLATFORM_DIR)/fakeregfile_64x64.lef

test-check-floorplan: $(FLOW_DIR)/6_placed.odb
	python3 scripts/test_check_floorplan.py

early: $(FLOW_DIR)/6_placed.odb
	signoff run signoff/kohuhu_sd.toml --early $(FLOW_DIR)/placed.def -j $(EARLY_CORES)

# layout pictures, drawn by openroad from the DEF
PICTURE := doc/kohuhu_sd_placement.png
picture: $(PICTURE)
$(PICTURE): $(call stamps,$(FLOW_DIR)/placed.def flow/picture.tcl)
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$@ \
	  CONGESTION_PNG=$(REPORTS)/congestion.png \
	  openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

ROUTED_PICTURE := doc/kohuhu_sd_routed.png
picture-routed: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(call stamps,$(FLOW_DIR)/final.def flow/picture_routed.tcl)
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ \
	  openroad -exit -no_init -threads $(THREADS) flow/picture_routed.tcl > $(LOGS)/picture_routed.log 2>&1 \
	  || { tail -20 $(LOGS)/picture_routed.log; exit 1; }

# floorplan picture: register files, pin groups, keep-out and placement
# density, drawn by openroad's GUI from the DEF that FLOORPLAN_DEF names
FLOORPLAN_DEF ?= build/eco1/final.def
FLOORPLAN_PICTURE := doc/kohuhu_sd_floorplan.png
picture-floorplan: $(FLOORPLAN_PICTURE)
$(FLOORPLAN_PICTURE): $(call stamps,$(FLOORPLAN_DEF) flow/picture_floorplan.tcl)
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOORPLAN_DEF) PICTURE_PNG=$@ \
	  openroad -no_init -threads $(THREADS) -gui flow/picture_floorplan.tcl > $(LOGS)/picture_floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/picture_floorplan.log; exit 1; }

clean-flow:
	rm -rf $(FLOW_DIR) $(PLATFORM_DIR)

include mk/checks.mk
include mk/mutants.mk

include mk/handoff.mk

# Releases 1.4 and 2.1 run the flow again in folders of their own, which
# then skip these.
ifeq ($(FLOW_DIR),build/flow)
include mk/releases.mk
endif

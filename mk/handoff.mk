# views for the chip team
HANDOFF := $(FLOW_DIR)/handoff
handoff: $(HANDOFF)/kohuhu_sd.lef $(HANDOFF)/kohuhu_sd_slow.lib $(HANDOFF)/kohuhu_sd_fast.lib $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF)
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef $(HANDOFF)/
	cd $(HANDOFF) && sha256sum kohuhu_sd.lef kohuhu_sd.sdc kohuhu_sd_*.lib final.* > manifest.sha256
$(HANDOFF)/kohuhu_sd.lef: $(call stamps,flow/abstract.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/final.odb $(SDC))
	@mkdir -p $(HANDOFF)
	$(call run_stage,abstract,$(LAYOUT) flow/abstract.tcl)
$(HANDOFF)/kohuhu_sd_%.lib: $(call stamps,flow/timing_view.tcl $(LAYOUT_COMMON) $(FLOW_DIR)/final.odb $(SDC))
	@mkdir -p $(HANDOFF)
	grep -v set_driving_cell $(SDC) > $(HANDOFF)/view_$*.sdc
	$(call run_stage,timing_view_$*,VIEW_CORNER=$* $(LAYOUT) flow/timing_view.tcl)

# ----------------------------------------------------------------------------
# route.mk  Clock tree, routing, fill, GDS and hand-off views
# ----------------------------------------------------------------------------

.PHONY: cts route eco finish views clean-route

OPENROAD     ?= openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
STAMP_DIR    ?= $(BUILD_DIR)/stamps
ROUTE_SETUP   = flow/route_setup.tcl flow/pnr_setup.tcl
VIEW_DIR      = $(BUILD_DIR)/views
VIEW_CORNERS  = slow typical fast
KLAYOUT_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS      = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

define run_route_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
	@grep -E '^stage |^clock:|^slack:|^route:|^views:' $(LOG_DIR)/$(2).log || true
endef

cts:    $(BUILD_DIR)/5_2_post_cts.odb
route:  $(BUILD_DIR)/6_2_droute.odb
eco:    $(BUILD_DIR)/6_4_eco.odb
finish: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
views:  $(VIEW_DIR)/mpv.lef $(VIEW_DIR)/mpv.gds

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

$(STAMP_DIR)/5_1_cts.sha: $(STAMP_DIR)/3_4_dpl.sha flow/cts.tcl $(ROUTE_SETUP) $(LIB_TYPICAL) FORCE
	$(call update_stamp)

$(BUILD_DIR)/5_1_cts.odb: $(STAMP_DIR)/5_1_cts.sha $(BUILD_DIR)/3_4_dpl.odb
	$(call run_route_stage,flow/cts.tcl,5_1_cts)

$(STAMP_DIR)/5_2_post_cts.sha: $(STAMP_DIR)/5_1_cts.sha flow/post_cts.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/5_2_post_cts.odb: $(STAMP_DIR)/5_2_post_cts.sha $(BUILD_DIR)/5_1_cts.odb
	$(call run_route_stage,flow/post_cts.tcl,5_2_post_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(STAMP_DIR)/6_1_groute.sha: $(STAMP_DIR)/5_2_post_cts.sha flow/route_global.tcl FORCE
	$(call update_stamp,$(GROUTE_ITERATIONS) $(GROUTE_SETUP_MARGIN))

$(BUILD_DIR)/6_1_groute.odb: $(STAMP_DIR)/6_1_groute.sha $(BUILD_DIR)/5_2_post_cts.odb
	$(call run_route_stage,flow/route_global.tcl,6_1_groute)

$(STAMP_DIR)/6_droute.sha: $(STAMP_DIR)/6_1_groute.sha flow/droute.tcl FORCE
	$(call update_stamp,$(DROUTE_END_ITER))

$(BUILD_DIR)/6_2_droute.odb: $(STAMP_DIR)/6_droute.sha $(BUILD_DIR)/6_1_groute.odb
	$(call run_route_stage,flow/droute.tcl,6_2_droute)

# ----------------------------------------------------------------------------
# Extraction and timing repair on the routed database
# ----------------------------------------------------------------------------

$(STAMP_DIR)/6_3_extract.sha: $(STAMP_DIR)/6_droute.sha flow/extract.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/6_2_droute.spef: $(STAMP_DIR)/6_3_extract.sha $(BUILD_DIR)/6_2_droute.odb
	$(call run_route_stage,flow/extract.tcl,6_3_extract)

$(STAMP_DIR)/6_4_eco.sha: $(STAMP_DIR)/6_3_extract.sha flow/eco.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/6_4_eco.odb: $(STAMP_DIR)/6_4_eco.sha $(BUILD_DIR)/6_2_droute.odb $(BUILD_DIR)/6_2_droute.spef
	$(call run_route_stage,flow/eco.tcl,6_4_eco)

$(STAMP_DIR)/6_5_final.sha: $(STAMP_DIR)/6_4_eco.sha flow/finish.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/6_5_fill.odb $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: \
    $(STAMP_DIR)/6_5_final.sha $(BUILD_DIR)/6_4_eco.odb
	$(call run_route_stage,flow/finish.tcl,6_5_final)

$(STAMP_DIR)/gds.sha: $(STAMP_DIR)/6_5_final.sha flow/gds.py $(KLAYOUT_TECH) $(CELL_GDS) FORCE
	$(call update_stamp)

$(BUILD_DIR)/final.gds: $(STAMP_DIR)/gds.sha $(BUILD_DIR)/final.def
	@mkdir -p $(LOG_DIR)
	python3 flow/gds.py --def $(BUILD_DIR)/final.def --tech $(KLAYOUT_TECH) --top $(DESIGN_NAME) \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --out $@ > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session a corner, run one after another
$(STAMP_DIR)/views.sha: $(STAMP_DIR)/6_5_final.sha flow/views.tcl $(SDC_FILES) FORCE
	$(call update_stamp,$(VIEW_CORNERS))

$(VIEW_DIR)/mpv.lef: $(STAMP_DIR)/views.sha $(BUILD_DIR)/final.odb
	@mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 || { tail -30 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	  grep -E '^views:' $(LOG_DIR)/views_$$corner.log; \
	done
	cp $(SDC_FILES) $(VIEW_DIR)/
	cp $(BUILD_DIR)/final.v $(VIEW_DIR)/mpv.v

$(VIEW_DIR)/mpv.gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

clean-route:
	rm -rf $(STAMP_DIR)/5_*.sha $(STAMP_DIR)/6_*.sha $(STAMP_DIR)/gds.sha $(STAMP_DIR)/views.sha $(VIEW_DIR) \
	  $(BUILD_DIR)/5_*.odb $(BUILD_DIR)/6_*.odb $(BUILD_DIR)/final.*

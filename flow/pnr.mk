# ----------------------------------------------------------------------------
# pnr.mk  Floorplan, grid, placement and global route stages
# ----------------------------------------------------------------------------

.PHONY: floorplan place groute grid-ir check-floorplan update-feeds check-feeds clean-pnr picture

STAMP_DIR   = $(BUILD_DIR)/stamps
OPENROAD    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
PNR_SETUP   = flow/pnr_setup.tcl
PIN_ORDER   = flow/mpv.pins

# Settings that every stage reads from the environment
PNR_SETTINGS = $(DESIGN_NAME) $(SITE) $(TAP_CELL) $(TIELO_CELL) $(BUFFER_CELL) \
               $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) \
               $(DONT_USE_CELLS) $(REPAIR_FLOP_CELLS) $(NUM_THREADS)
PNR_VIEWS    = $(LEF_FILES) $(LIB_SLOW) $(LIB_FAST) $(TRACKS_TCL) $(RC_TCL) flow/layer_rc.tcl $(SDC_FUNC)

# Runs one stage script and keeps its log
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(3) $(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
	@grep -E '^stage |^floorplan:|^macros:|^grid:|^ir:|^scan:|^repair:|^timing:|^route:' $(LOG_DIR)/$(2).log || true
endef

floorplan: $(BUILD_DIR)/2_3_pdn.odb $(REPORT_DIR)/grid_ir.2_3_pdn.txt $(REPORT_DIR)/power_sources.toml
place:     $(BUILD_DIR)/3_4_dpl.odb $(REPORT_DIR)/grid_ir.3_4_dpl.txt
groute:    $(BUILD_DIR)/4_groute.odb
grid-ir:   $(REPORT_DIR)/grid_ir.2_3_pdn.txt $(REPORT_DIR)/grid_ir.3_4_dpl.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(STAMP_DIR)/2_1_floorplan.sha: flow/floorplan.tcl $(PNR_SETUP) $(SYNTH_NETLIST) $(PNR_VIEWS) FORCE
	$(call update_stamp,$(PNR_SETTINGS) $(CORE_ROWS))

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/2_1_floorplan.sha
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan)

$(STAMP_DIR)/2_2_macros.sha: $(STAMP_DIR)/2_1_floorplan.sha flow/macros.tcl flow/pins.tcl $(PIN_ORDER) flow/scan_swap.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/2_2_macros.odb: $(STAMP_DIR)/2_2_macros.sha $(BUILD_DIR)/2_1_floorplan.odb
	$(call run_stage,flow/macros.tcl,2_2_macros)

$(STAMP_DIR)/2_3_pdn.sha: $(STAMP_DIR)/2_2_macros.sha flow/pdn.tcl scripts/strap_share.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/2_3_pdn.odb: $(STAMP_DIR)/2_3_pdn.sha $(BUILD_DIR)/2_2_macros.odb
	$(call run_stage,flow/pdn.tcl,2_3_pdn)

# Grid analysis with estimated currents, and the feed points for signoff
$(STAMP_DIR)/grid_ir.%.sha: $(STAMP_DIR)/%.sha flow/grid_ir.tcl FORCE
	$(call update_stamp)

$(REPORT_DIR)/grid_ir.%.txt: $(STAMP_DIR)/grid_ir.%.sha $(BUILD_DIR)/%.odb
	$(call run_stage,flow/grid_ir.tcl,grid_ir.$*,IR_STAGE=$*)

$(REPORT_DIR)/power_sources.toml: $(STAMP_DIR)/2_3_pdn.sha flow/feeds.tcl $(BUILD_DIR)/2_3_pdn.odb
	$(call run_stage,flow/feeds.tcl,feeds)

# The signoff configuration includes the committed copy of the feed points,
# which must equal what the grid gives now
FEEDS = signoff/mpv.feeds.toml

update-feeds: $(REPORT_DIR)/power_sources.toml
	cp $< $(FEEDS)

check-feeds: $(REPORT_DIR)/power_sources.toml
	diff $(FEEDS) $<

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(STAMP_DIR)/3_1_gpl.sha: $(STAMP_DIR)/2_3_pdn.sha flow/place.tcl flow/regions.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/3_1_gpl.odb: $(STAMP_DIR)/3_1_gpl.sha $(BUILD_DIR)/2_3_pdn.odb
	$(call run_stage,flow/place.tcl,3_1_gpl)

$(STAMP_DIR)/3_2_scan.sha: $(STAMP_DIR)/3_1_gpl.sha flow/scan_stitch.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/3_2_scan.odb: $(STAMP_DIR)/3_2_scan.sha $(BUILD_DIR)/3_1_gpl.odb
	$(call run_stage,flow/scan_stitch.tcl,3_2_scan)

$(STAMP_DIR)/3_3_repair.sha: $(STAMP_DIR)/3_2_scan.sha flow/repair.tcl flow/drive_size.tcl FORCE
	$(call update_stamp,$(DRIVE_SIZE_SLEW_PS))

$(BUILD_DIR)/3_3_repair.odb: $(STAMP_DIR)/3_3_repair.sha $(BUILD_DIR)/3_2_scan.odb
	$(call run_stage,flow/repair.tcl,3_3_repair)

$(STAMP_DIR)/3_4_dpl.sha: $(STAMP_DIR)/3_3_repair.sha flow/detail_place.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/3_4_dpl.odb: $(STAMP_DIR)/3_4_dpl.sha $(BUILD_DIR)/3_3_repair.odb
	$(call run_stage,flow/detail_place.tcl,3_4_dpl)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

$(STAMP_DIR)/4_groute.sha: $(STAMP_DIR)/3_4_dpl.sha flow/groute.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/4_groute.odb: $(STAMP_DIR)/4_groute.sha $(BUILD_DIR)/3_4_dpl.odb
	$(call run_stage,flow/groute.tcl,4_groute)
	@sed -n '/Final congestion report/,/^Total/p' $(LOG_DIR)/4_groute.log | tee $(REPORT_DIR)/4_groute.overflow.txt

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed database
# ----------------------------------------------------------------------------

# Placement picture by unit, with the macros labelled and the grid shown
picture: $(REPORT_DIR)/mpv_placement.png

$(REPORT_DIR)/mpv_placement.png: $(BUILD_DIR)/3_4_dpl.odb scripts/layout_picture.tcl
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	PICTURE_ODB=$< PICTURE_PNG=$@ $(OPENROAD) -gui scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

check-floorplan: $(BUILD_DIR)/3_4_dpl.odb
	@mkdir -p $(LOG_DIR)
	CHECK_ODB=$(BUILD_DIR)/3_4_dpl.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

clean-pnr:
	rm -rf $(STAMP_DIR) $(BUILD_DIR)/2_*.odb $(BUILD_DIR)/3_*.odb $(BUILD_DIR)/4_*.odb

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
eco:    $(BUILD_DIR)/$(ECO_LAST).odb
finish: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

$(STAMP_DIR)/5_1_cts.sha: $(STAMP_DIR)/3_4_dpl.sha flow/cts.tcl flow/clock_taps.tcl $(ROUTE_SETUP) $(LIB_TYPICAL) FORCE
	$(call update_stamp,$(CTS_LEAF_BUFFER))

$(BUILD_DIR)/5_1_cts.odb: $(STAMP_DIR)/5_1_cts.sha $(BUILD_DIR)/3_4_dpl.odb
	$(call run_route_stage,flow/cts.tcl,5_1_cts)

$(STAMP_DIR)/5_2_post_cts.sha: $(STAMP_DIR)/5_1_cts.sha flow/post_cts.tcl flow/scan_order.tcl flow/xor_size.tcl FORCE
	$(call update_stamp,$(XOR_DOWNSIZE_SLACK_PS))

$(BUILD_DIR)/5_2_post_cts.odb: $(STAMP_DIR)/5_2_post_cts.sha $(BUILD_DIR)/5_1_cts.odb
	$(call run_route_stage,flow/post_cts.tcl,5_2_post_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(STAMP_DIR)/6_1_groute.sha: $(STAMP_DIR)/5_2_post_cts.sha flow/route_global.tcl flow/xor_size.tcl FORCE
	$(call update_stamp,$(GROUTE_ITERATIONS) $(GROUTE_SETUP_MARGIN) $(XOR_GR_SLACK_PS) $(XOR_GR_KEEP_PS))

$(BUILD_DIR)/6_1_groute.odb: $(STAMP_DIR)/6_1_groute.sha $(BUILD_DIR)/5_2_post_cts.odb
	$(call run_route_stage,flow/route_global.tcl,6_1_groute)

$(STAMP_DIR)/6_droute.sha: $(STAMP_DIR)/6_1_groute.sha flow/droute.tcl FORCE
	$(call update_stamp,$(DROUTE_END_ITER))

$(BUILD_DIR)/6_2_droute.odb: $(STAMP_DIR)/6_droute.sha $(BUILD_DIR)/6_1_groute.odb
	$(call run_route_stage,flow/droute.tcl,6_2_droute)

# ----------------------------------------------------------------------------
# Extraction and timing repair on the routed database
# ----------------------------------------------------------------------------

$(STAMP_DIR)/6_3_extract.sha: $(STAMP_DIR)/6_droute.sha flow/extract.tcl flow/parasitics.tcl FORCE
	$(call update_stamp)

$(BUILD_DIR)/6_2_droute.spef: $(STAMP_DIR)/6_3_extract.sha $(BUILD_DIR)/6_2_droute.odb
	$(call run_route_stage,flow/extract.tcl,6_3_extract)

# Functional repair in one session, then shift-mode hold and the route in
# another, since one session holds one set of constraints; a route again of
# what that route left takes a session of its own (flow/eco_reroute.sh)
$(STAMP_DIR)/6_4_eco.sha: $(STAMP_DIR)/6_3_extract.sha flow/eco_setup.tcl flow/clock_taps.tcl flow/parasitics.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_reroute.tcl flow/eco_reroute.sh $(SDC_SHIFT) FORCE
	$(call update_stamp,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(BUILD_DIR)/6_4_eco.odb: $(STAMP_DIR)/6_4_eco.sha $(BUILD_DIR)/6_2_droute.odb $(BUILD_DIR)/6_2_droute.spef
	$(call run_route_stage,flow/eco.tcl,6_4_eco_func)
	$(call run_route_stage,flow/eco_route.tcl,6_4_eco)
	bash flow/eco_reroute.sh $(BUILD_DIR) $(LOG_DIR)/6_4_eco

# Later rounds repair each route on its own extraction while its setup or
# hold misses in either mode (flow/eco_rounds.sh). The first round's clock
# moves and repair left hold misses that only the new route showed (the
# sibling FIFO's data inputs, 39 ps at FF in run S6.6). The bound stops a
# route that does not converge.
ECO_MAX_ROUNDS ?= 5
export ECO_MAX_ROUNDS

$(STAMP_DIR)/6_4_eco_last.sha: $(STAMP_DIR)/6_4_eco.sha flow/eco_rounds.sh flow/timing_gate.sh flow/timing_gate.tcl flow/parasitics.tcl FORCE
	$(call update_stamp,$(ECO_MAX_ROUNDS))

$(BUILD_DIR)/6_4_eco_last.odb: $(STAMP_DIR)/6_4_eco_last.sha $(BUILD_DIR)/6_4_eco.odb
	bash flow/eco_rounds.sh

ECO_LAST = 6_4_eco_last
export ECO_LAST

$(STAMP_DIR)/6_5_final.sha: $(STAMP_DIR)/$(ECO_LAST).sha flow/finish.tcl flow/parasitics.tcl flow/timing_gate.sh flow/timing_gate.tcl FORCE
	$(call update_stamp,$(ECO_LAST))

# The hand-off files are removed again when the final route misses setup or
# hold in either mode, so that no GDS or view is written from it.
$(BUILD_DIR)/6_5_fill.odb $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: \
    $(STAMP_DIR)/6_5_final.sha $(BUILD_DIR)/$(ECO_LAST).odb
	$(call run_route_stage,flow/finish.tcl,6_5_final)
	bash flow/timing_gate.sh final || { rm -f $(addprefix $(BUILD_DIR)/final.,odb def v spef); exit 1; }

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

.PHONY: check-views clean-views

# Layout with fill, LEF abstract, netlists for LVS and for timing, SPEF and
# Liberty timing model at each corner with the model's check, the SDC of each
# mode, the pin order and the stack set-up script
VIEW_TIMING   = $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEW_DIR)/,mpv_$(corner).spef mpv_$(corner).lib model_check_$(corner).txt))
VIEW_SDCS     = $(addprefix $(VIEW_DIR)/,$(notdir $(SDC_FILES)))
VIEW_FILES    = $(VIEW_DIR)/mpv.gds $(VIEW_DIR)/mpv.lef $(VIEW_DIR)/mpv_lvs.v $(VIEW_DIR)/mpv.v \
                $(VIEW_TIMING) $(VIEW_SDCS) $(VIEW_DIR)/mpv.pins $(VIEW_DIR)/stack.tcl
VIEW_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

views: $(VIEW_FILES)

# One OpenROAD session a corner, run one after another. The SPEF of every
# corner comes from the kit's one set of extraction rules.
$(STAMP_DIR)/views.sha: $(STAMP_DIR)/6_5_final.sha flow/views.tcl $(ROUTE_SETUP) flow/layer_rc.tcl $(SDC_FUNC) \
    $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) $(VIEW_RC_RULES) FORCE
	$(call update_stamp,$(VIEW_CORNERS))

$(VIEW_TIMING) &: $(STAMP_DIR)/views.sha $(BUILD_DIR)/final.odb
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_SET=timing VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 || { tail -30 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	  grep -E '^views:' $(LOG_DIR)/views_$$corner.log; \
	done

# LEF abstract and the power-connected netlist, in a session of their own
$(STAMP_DIR)/views_physical.sha: $(STAMP_DIR)/6_5_final.sha flow/views.tcl $(ROUTE_SETUP) FORCE
	$(call update_stamp)

$(VIEW_DIR)/mpv.lef $(VIEW_DIR)/mpv_lvs.v &: $(STAMP_DIR)/views_physical.sha $(BUILD_DIR)/final.odb
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	VIEW_SET=physical $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_physical.log 2>&1 || { tail -30 $(LOG_DIR)/views_physical.log; exit 1; }
	@grep -E '^views:' $(LOG_DIR)/views_physical.log

# Copies of the layout, the timing netlist, the pin order and the stack
# set-up script, and the SDC of each mode under a header for the top
$(STAMP_DIR)/views_files.sha: $(STAMP_DIR)/gds.sha $(STAMP_DIR)/6_5_final.sha $(SDC_FILES) flow/mpv.pins flow/stack.tcl FORCE
	$(call update_stamp)

$(VIEW_DIR)/mpv.gds: $(STAMP_DIR)/views_files.sha $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD_DIR)/final.gds $@

$(VIEW_DIR)/mpv.v: $(STAMP_DIR)/views_files.sha $(BUILD_DIR)/final.v
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD_DIR)/final.v $@

$(VIEW_DIR)/mpv.pins: $(STAMP_DIR)/views_files.sha
	@mkdir -p $(VIEW_DIR)
	cp flow/mpv.pins $@

$(VIEW_DIR)/stack.tcl: $(STAMP_DIR)/views_files.sha
	@mkdir -p $(VIEW_DIR)
	cp flow/stack.tcl $@

VIEW_SDC_NOTE = \
  '\# ----------------------------------------------------------------------------' \
  '\# Hand-off view of the mode file below, as the block was signed off with it' \
  '\# ----------------------------------------------------------------------------' \
  '\#' \
  '\# A top that times the block from its netlist and SPEF applies the file to the' \
  '\# block and replaces the lines that stand for the surroundings with its own:' \
  '\#   create_clock                       the top'"'"'s clocks reach clk_core and clk_noc' \
  '\#   set_clock_uncertainty              the top'"'"'s jitter and skew margins' \
  '\#   set_driving_cell, set_load         the real drivers and loads at the ports' \
  '\#   set_input_delay, set_output_delay  the port budgets, which the top'"'"'s own' \
  '\#                                      paths must meet; they count from the mean' \
  '\#                                      clock arrival at the block'"'"'s registers' \
  '\#   set_timing_derate (all cells)      the top'"'"'s on-chip variation' \
  '\#   the sign-off arrival procedures    sourced for the port budgets only' \
  '\# It keeps set_case_analysis (the mode), the macro derates and the reset' \
  '\# exceptions (set_max_delay, set_false_path -hold), written at the top' \
  '\# through the block'"'"'s reset pins.' \
  '\# The Liberty timing models are written in the functional mode alone, from' \
  '\# mpv_func.sdc less set_driving_cell. Scan shift is timed at the top from the' \
  '\# netlist and SPEF with mpv_shift.sdc.' \
  ''

$(VIEW_SDCS): $(VIEW_DIR)/%.sdc: $(STAMP_DIR)/views_files.sha
	@mkdir -p $(VIEW_DIR)
	{ printf '%s\n' $(VIEW_SDC_NOTE); cat $(filter %/$*.sdc,$(SDC_FILES)); } > $@

# Agreement of the views on ports, directions, edges and layers. No view is a
# prerequisite, so that the check can't start a stage, and a missing view
# fails it.
check-views:
	$(PYTHON) scripts/check_views.py $(VIEW_DIR) --source-pins flow/mpv.pins

clean-views:
	rm -rf $(VIEW_DIR) $(STAMP_DIR)/views.sha $(STAMP_DIR)/views_physical.sha $(STAMP_DIR)/views_files.sha

clean-route:
	rm -rf $(STAMP_DIR)/5_*.sha $(STAMP_DIR)/6_*.sha $(STAMP_DIR)/gds.sha $(STAMP_DIR)/views.sha $(VIEW_DIR) \
	  $(BUILD_DIR)/5_*.odb $(BUILD_DIR)/6_*.odb $(BUILD_DIR)/final.*

# ----------------------------------------------------------------------------
# eco.tcl  Functional-mode repair on the routed database
# ----------------------------------------------------------------------------

source flow/eco_setup.tcl

load_route_stage 6_2_droute
set ::clock_tree_built 1
read_constraints_on_spef $build_dir/6_2_droute.spef
set_repair_cells

set_eco_routing_layers
write_connectivity $build_dir/6_4_eco_snapshot.txt

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The incremental route gives guides to the nets that the moves and the
# repair create or change, and keeps every other guide. Extraction in this
# session would drop the router's patches from the database, so the repair
# reads the parasitics that the extraction stage wrote from the same route,
# less the nets of moved clock drivers. The placement estimate is made
# first, so that those nets and the ones that the repair creates or splits
# get the fitted layer RC instead of a wire load model (EST-0027).
record_placement place_before
global_route -start_incremental
set stale_nets [move_clock_drivers $report_dir/6_2_droute.clock.txt]
lappend stale_nets {*}[separate_constant_outputs]
estimate_parasitics -placement
spef_without_nets $build_dir/6_2_droute.spef $build_dir/6_4_eco_input.spef $stale_nets
read_route_spef $build_dir/6_4_eco_input.spef
report_stage_slack 6_4_before

# Slew misses and late port registers on the extracted route. The estimate
# and the SPEF are read again without the changed nets, since the resizer
# stops on nets created in between (EST-0104).
# The late leaves move in the first round only. Moved again in every round
# on the estimate of their new nets, whose routed arrival came 30 to 60 ps
# off it, three leaves swung between two taps and the SRAM write-data hold
# behind them never settled (five rounds of run S9.6).
set slew_nets  [resize_slew_drivers]
set clock_nets {}
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set clock_nets [rehang_late_leaves]
} else {
  puts "clock: round $round moves no clock leaf"
}
estimate_parasitics -placement
spef_without_nets $build_dir/6_2_droute.spef $build_dir/6_4_eco_input.spef [concat $stale_nets $slew_nets $clock_nets]
read_route_spef $build_dir/6_4_eco_input.spef

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Buffer removal is left out: in the second round of run S12.1 it crashed
# the resizer (signal 11 in Resizer::stitchTrees under UnbufferMove).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
report_stage_slack 6_4_repaired
legalize_changed_cells place_before
global_route -end_incremental

connect_supplies
save_stage 6_4_eco_func

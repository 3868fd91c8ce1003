# ----------------------------------------------------------------------------
# eco_route.tcl  Shift-mode hold repair and route of the ECO
# ----------------------------------------------------------------------------

source flow/eco_setup.tcl

load_route_stage 6_4_eco_func
set ::clock_tree_built 1

# Scan shift times each reset port as a synchronous input from the mean
# clock arrival, where the functional constraints waive its hold, so hold
# is repaired again in shift mode. Paths between registers meet hold in
# both modes alike after the functional repair.
set ::env(SDC_FUNC) $::env(SDC_SHIFT)
read_constraints_on_spef $build_dir/6_4_eco_input.spef 1
set_repair_cells
set_eco_routing_layers
report_stage_slack 6_4_shift_before

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------

record_placement place_before
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1
report_stage_slack 6_4_shift_repaired
legalize_changed_cells place_before
global_route -end_incremental
connect_supplies

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The changed nets are routed here, and any that must be routed again in a
# session of their own are left without wires for flow/eco_reroute.sh.
set pending [route_changed_nets $build_dir/6_4_eco_snapshot.txt $report_dir/6_4_eco_drc.rpt]
if {$pending > 0} {
  puts "route: $pending nets left for a new session's route"
  save_stage 6_4_eco
} else {
  finish_eco_route $report_dir/6_4_eco_drc.rpt
}

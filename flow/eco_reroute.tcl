# ----------------------------------------------------------------------------
# eco_reroute.tcl  One more detailed route of an ECO round, in a new session
# ----------------------------------------------------------------------------

# The round's database has lost the wires of the nets that its last route
# left with a marker or without an access point (flow/eco_setup.tcl,
# route_session). This session routes them with one detailed_route, and
# either writes the finished round or leaves what is still to route for the
# next session. REROUTE_TRY numbers the session and widens the reach around
# a pin without access point.

source flow/eco_setup.tcl

load_route_stage 6_4_eco
set ::clock_tree_built 1
set ::env(SDC_FUNC) $::env(SDC_SHIFT)
read_constraints
set_repair_cells
set_eco_routing_layers
connect_supplies

set pending [route_session $report_dir/6_4_eco_drc.rpt $::env(REROUTE_TRY)]
if {$pending > 0} {
  puts "route: $pending nets left for a new session's route"
  save_stage 6_4_eco
} else {
  finish_eco_route $report_dir/6_4_eco_drc.rpt
}

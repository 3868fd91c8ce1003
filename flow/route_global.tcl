# ----------------------------------------------------------------------------
# route_global.tcl  Global route of the clocked design
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

load_route_stage 5_2_post_cts
set ::clock_tree_built 1
read_constraints
set_repair_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 and M3 carry the cells' pin escapes and are derated most. Above them
# the grid's straps and via pads are already blockages to the router, so
# M4 to M7 keep a small margin only. M6 holds no cell or macro pin and is
# the only layer that runs east-west across the macros, so it keeps the
# least (the macro stacks under it are thinned in the grid stage).
set_global_routing_layer_adjustment M2    0.5
set_global_routing_layer_adjustment M3    0.3
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6    0.05
set_global_routing_layer_adjustment M7    0.15

# Each extra congestion iteration takes three to four minutes here, and
# iterations past ten gain little. What overflow is left is handed to the
# detailed router.
pin_access
global_route \
  -congestion_report_file $report_dir/6_1_congestion.rpt \
  -congestion_iterations  $::env(GROUTE_ITERATIONS) \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_stage_slack 6_1_before

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# With the fitted layer RC the global route reads the worst setup path
# within 1 to 4 ps of its extraction (-116.1 ps here against -118.3 ps
# extracted in run S8.1), so the margin only covers that gap. Every path
# under the margin is repaired: the 60 ps used before run S9.7 took in 171
# endpoints and resized 162 cells (run S9.1).
# Buffers that repair_design puts on nets across a macro can stand 30 um
# from the nearest row, beyond the legalizer's default reach (DPL-0036).
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -repair_tns 100
detailed_placement -max_displacement {100 100}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_slack 6_1_setup

# Hold is repaired outside the incremental route, which reroutes after
# every buffer (it had placed none after 25 minutes), and the design is then
# routed again whole.
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement -max_displacement {100 100}
check_placement
global_route \
  -congestion_report_file $report_dir/6_1_congestion.rpt \
  -congestion_iterations  $::env(GROUTE_ITERATIONS) \
  -allow_congestion \
  -verbose
estimate_parasitics -global_routing
report_stage_slack 6_1_groute

# ----------------------------------------------------------------------------
# XOR sizes on the final global route
# ----------------------------------------------------------------------------

# XOR gates with slack to spare take the xp5 size (flow/xor_size.tcl). The
# placement estimate read the ring's hops about 90 ps better than the route
# (run S11.4), so the slack is taken here, on the route that the detailed
# router follows, and any gate so sized that then reads under
# XOR_GR_KEEP_PS goes back. Cell changes made by a script stopped
# repair_design inside the incremental route with EST-0104, so this comes
# after the repairs. The xp5 cells are narrower and keep their places; their
# pins stay within the route's guides.
source flow/xor_size.tcl
if {$::env(XOR_GR_SLACK_PS) ne ""} {
  lassign [downsize_xor_gates $::env(XOR_GR_SLACK_PS) $::env(XOR_GR_KEEP_PS) -global_routing] downsized reverted
  puts "xor: $downsized XOR gates with over $::env(XOR_GR_SLACK_PS) ps of slack on global-route parasitics taken to xp5, $reverted kept at x2 for slew or capacitance"
  check_placement
  report_stage_slack 6_1_xor
} else {
  puts "xor: XOR gates keep their sizes (XOR_GR_SLACK_PS empty)"
}
save_stage 6_1_groute


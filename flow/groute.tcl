# ----------------------------------------------------------------------------
# groute.tcl  Global route and congestion
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

load_stage 3_4_dpl
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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

global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file $report_dir/4_groute.congestion.rpt \
  -guide_file $build_dir/4_groute.guide

estimate_parasitics -global_routing
report_clock_slack 4_groute

connect_supplies
check_supplies 4_groute
check_constraints 4_groute
save_stage 4_groute

save_image -resolution 0.25 $report_dir/4_groute.png
save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} $report_dir/4_groute.congestion.png

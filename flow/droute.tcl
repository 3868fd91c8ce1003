# ----------------------------------------------------------------------------
# droute.tcl  Global and detailed routing on M2 to M7
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

load_route_stage 5_2_post_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 and M3 carry the cells' pin escapes and are derated most. Above them
# the grid's straps and via pads are already blockages to the router, so
# M4 to M7 keep a small margin only.
set_global_routing_layer_adjustment M2    0.5
set_global_routing_layer_adjustment M3    0.3
set_global_routing_layer_adjustment M4-M7 0.15

# Each extra congestion iteration takes about a minute here. What overflow
# is left after 30 is handed to the detailed router, which has the room to
# resolve a little of it.
pin_access
global_route \
  -congestion_report_file $report_dir/6_1_congestion.rpt \
  -congestion_iterations  30 \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_stage_slack 6_1_groute
save_stage 6_1_groute
set stage_start [clock milliseconds]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The layers are those of set_routing_layers above
set route_arguments [list \
  -output_drc $report_dir/6_2_droute_drc.rpt \
  -verbose    1]
detailed_route {*}$route_arguments

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no diode cell, so a violation can only be mended by a jumper
# to a higher layer and another routing pass
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/6_2_antennas.txt] > 0 && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_arguments
  incr antenna_rounds
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $report_dir/6_2_droute_drc.rpt]} {
  set channel [open $report_dir/6_2_droute_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route: $markers router violations after detailed route, $antenna_rounds antenna rounds"
if {![design_is_routed]} {
  error "6_2_droute: unrouted nets remain"
}

save_stage 6_2_droute

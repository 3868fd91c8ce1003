# ----------------------------------------------------------------------------
# droute.tcl  Detailed routing on M2 to M7
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

load_route_stage 6_1_groute
set ::clock_tree_built 1
read_constraints
set_repair_cells

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router follows the guides that the global route stage saved. The
# layers are those of set_routing_layers above. DROUTE_END_ITER, when set,
# stops the router after that many passes, violations or not.
set route_arguments [list \
  -output_drc $report_dir/6_2_droute_drc.rpt \
  -verbose    1]
if {$::env(DROUTE_END_ITER) ne ""} {
  lappend route_arguments -droute_end_iter $::env(DROUTE_END_ITER)
}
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

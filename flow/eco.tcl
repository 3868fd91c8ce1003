# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

load_route_stage 6_2_droute
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_slack 6_4_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Places of every cell before the repair, to find what it added or moved
array set place_before {}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [$inst getLocation]
}

global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement

# Nets of new or moved cells lose their wires and are routed again. The
# router would otherwise keep wires that end where a pin no longer is.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)] && $place_before($name) eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "route: [dict size $touched] nets of new or moved cells routed again"

global_route -end_incremental
connect_supplies

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/6_4_eco_drc.rpt -verbose 1

set markers 0
if {[file exists $report_dir/6_4_eco_drc.rpt]} {
  set channel [open $report_dir/6_4_eco_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route: $markers router violations after the ECO route"
if {![design_is_routed]} {
  error "6_4_eco: unrouted nets remain"
}

check_supplies 6_4_eco
save_stage 6_4_eco

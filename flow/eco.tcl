# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

# A trial stage beside the chain to the GDS. On the converged route of trial
# S4.9 its repair met setup and hold in the resizer's estimate (75 cells
# resized, 136 hold buffers), and its detailed route then stopped with
# DRT-1231: a resized stage 0 scan flop's scan-enable pin had no access
# point among the kept wires (trial S4.12, runs/010).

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

# Extraction in this session would drop the router's patches from the
# database, so the repair reads the parasitics that the finish stage
# extracted from the same route.
read_spef $build_dir/final.spef
report_stage_slack 6_4_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Place and master of every cell before the repair, to find what it added,
# resized or moved
array set place_before {}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

# Only new and resized cells may move in legalization: every other placed
# cell is locked around it and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)] && [lindex $place_before($name) 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
# The router would otherwise keep wires that end where a pin no longer is.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)]
      && $place_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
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
puts "route: $changed new, resized or moved cells, [dict size $touched] nets routed again"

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

# Timing of the repaired route, extracted after the database is written
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_4_eco.spef
read_spef $build_dir/6_4_eco.spef
report_stage_slack 6_4_eco

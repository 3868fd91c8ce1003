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

# Extraction in this session would drop the router's patches from the
# database, so the repair reads the parasitics that the extraction stage
# wrote from the same route.
read_spef $build_dir/6_2_droute.spef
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
repair_design -slew_margin 10 -cap_margin 10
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
detailed_placement -max_displacement {100 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of new, resized or moved cells lose their wires and are routed again,
# and so do the nets of every cell within a few tracks of one. A kept wire
# beside a resized cell can leave one of its pins with no access point, and
# the router then stops with DRT-1231 (trial S4.12).
set reach [dbu 1.0]
set bin   [dbu 10.0]
set changed_boxes [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)]
      && $place_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                 [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  # A cell is found by the bin of its lower left corner, so the bins reach
  # one further down and to the left
  for {set i [expr {[lindex $area 0] / $bin - 1}]} {$i <= [lindex $area 2] / $bin} {incr i} {
    for {set j [expr {[lindex $area 1] / $bin - 1}]} {$j <= [lindex $area 3] / $bin} {incr j} {
      dict lappend changed_boxes "$i,$j" $area
    }
  }
}

set touched {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  if {![dict exists $changed_boxes $key]} {
    continue
  }
  set near 0
  foreach area [dict get $changed_boxes $key] {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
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
puts "route: $changed new, resized or moved cells, [dict size $touched] nets near them routed again"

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

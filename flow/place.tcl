# ----------------------------------------------------------------------------
# place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

load_stage 2_3_pdn
read_constraints
check_constraints 3_1_gpl

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Bus stage fences
# ----------------------------------------------------------------------------

# The two pass-through stages are port registers, so each is fenced beside
# its pins: stage 1 against the west edge between the index queues, stage 2
# against the east edge, both in the y band of the bus pins. The fences are
# exclusive and about a quarter full.
proc fence {name pattern x0 x1} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set y0 [expr {round(0.355 * [$die dy])}]
  set y1 [expr {round(0.645 * [$die dy])}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != 288} {
    error "fence $name holds $members flops, not 288"
  }
}

set west_edge 0
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  }
}
set fence_width [dbu 10.8]
fence bus_stage1 {u_passthru.bus_stage1*} [expr {$west_edge + [dbu 2.16]}] [expr {$west_edge + [dbu 2.16] + $fence_width}]
fence bus_stage2 {u_passthru.bus_stage2*} [expr {[$core xMax] - $fence_width}] [$core xMax]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# One site of padding each side leaves room for the repair buffers and
# keeps pin access open in the ring's dense XOR trees. The cells fill about
# 38% of the free area. A target density of 0.45 spreads them over nearly
# all of it, where 0.62 packed the ring and left the west third empty.
# -skip_io is kept because without it the timing-driven pass diverged
# (GPL-0307) with the bus stage fences in place.
global_placement -skip_io -timing_driven -routability_driven \
  -density 0.45 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_clock_slack 3_1_gpl

connect_supplies
check_supplies 3_1_gpl
save_stage 3_1_gpl

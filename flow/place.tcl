# ----------------------------------------------------------------------------
# place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

load_stage 2_3_pdn
read_constraints
check_constraints 3_1_gpl

set_repair_cells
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
# Ring, absorb and skid regions, for global placement only
# ----------------------------------------------------------------------------

# Left free, the placer put ring stages 0 and 3 under the node queues and
# stages 1 and 2 east of them, so that the ring's 1,600-bit hops crossed node
# queue 1's column, where only M6 runs across a macro, and global route
# overflowed there (runs S2.6 and S3.1). The ring is therefore held east of
# the macros, over the core's full height less two rows of margin for the
# port buffers at the north and south pins, and west of the bus stage 2
# fence. Select and merge, which feed the ring from the node queues and the
# sibling FIFO, are held in the band under the node queues, between the
# queues' pin channels and the ring. Both regions hold about 55% and 11% of
# their area in cells; the placer raises its target density in the ring
# (GPL-0302). They serve global placement only and are removed after it, so
# that clock, repair and hold buffers may go beside the cells they serve.
source flow/regions.tcl

set east_macro  0
set node_row_y0 [$core yMax]
set node_row_x0 [$core xMax]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set east_macro [expr {max($east_macro, [$box xMax])}]
  if {[string match u_node_q* [$inst getName]]} {
    set node_row_y0 [expr {min($node_row_y0, [$box yMin])}]
    set node_row_x0 [expr {min($node_row_x0, [$box xMin])}]
  }
}
set margin  2.16
set ring_x0 [expr {[um $east_macro] + $margin}]
set ring_x1 [expr {[um [expr {[$core xMax] - $fence_width}]] - $margin}]
set band_y0 [expr {[um [$core yMin]] + $margin}]
set band_y1 [expr {[um [$core yMax]] - $margin}]
cone_region ring {u_ring.*} [list $ring_x0 $band_y0 $ring_x1 $band_y1]
cone_region absorb {u_select.* u_merge.*} \
  [list [expr {[um $node_row_x0] + 1.43}] $band_y0 [um $east_macro] [expr {[um $node_row_y0] - 1.296}]]

# The ingress skid registers are port registers on their own gated clocks.
# Left free they followed their loads into two columns 50 um apart, and
# their clock branches then needed repeaters that made them 68 ps late
# against the register mean. They are held in a strip beside the in_tdata
# pins on the south edge.
set pin_x0 1e9
set pin_x1 -1e9
foreach bterm [$block getBTerms] {
  if {[string match in_tdata* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x0 [expr {min($pin_x0, [um [$box xMin]])}]
    set pin_x1 [expr {max($pin_x1, [um [$box xMax]])}]
  }
}
cone_region skid {u_ingress.g_skid*} [list $pin_x0 $band_y0 $pin_x1 [expr {$band_y0 + 16.0}]]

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

foreach name {ring absorb skid} {
  set group  [$block findGroup $name]
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_clock_slack 3_1_gpl

connect_supplies
check_supplies 3_1_gpl
save_stage 3_1_gpl

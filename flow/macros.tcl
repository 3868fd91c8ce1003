# ----------------------------------------------------------------------------
# macros.tcl  Macro places, pins, taps and scan flops
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

load_stage 2_1_floorplan
read_constraints

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc find_macro {prefix} {
  set found {}
  foreach inst [macro_instances] {
    if {[regexp "^[string map {. \\.} $prefix](\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $prefix"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# ----------------------------------------------------------------------------
# Macro places
# ----------------------------------------------------------------------------

# x snaps to the site grid so that rows end cleanly at the macro. y snaps to
# the M4 track grid, on which every macro pin centre lies in R0 and MY.
proc put_macro {inst x y orient} {
  set site   0.054
  set track  0.048
  set x [expr {$::core_x0 + ceil(($x - $::core_x0) / $site - 1e-9) * $site}]
  set y [expr {floor($y / $track + 1e-9) * $track}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-24s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
  return [um [[$inst getBBox] xMax]]
}

set node_q0_lo  [find_macro u_node_q0_lo]
set node_q0_hi  [find_macro u_node_q0_hi]
set node_q1_lo  [find_macro u_node_q1_lo]
set node_q1_hi  [find_macro u_node_q1_hi]
set sib_fifo_lo [find_macro u_sib_fifo_lo]
set sib_fifo_hi [find_macro u_sib_fifo_hi]
set index_q0    [find_macro u_index_q0]
set index_q1    [find_macro u_index_q1]
set root_table  [find_macro u_root_table]

set tall_width  [macro_width $node_q0_lo]
set tall_height [macro_height $node_q0_lo]
set index_width [macro_width $index_q0]
set root_width  [macro_width $root_table]

# A pair of tall macros faces its pins into one channel. Less the two halos
# the channel keeps rows of 14.6 um, over the 14 um below which a row gets
# no tap, for the pair's address and control drivers and the hold buffers
# of its inputs.
set channel     18.9

# Index queues stand in the west corners, each against a feed edge with its
# pins to the east. The west edge between them is left to the bus pins.
put_macro $index_q0 $core_x0 $core_y0 MY
put_macro $index_q1 $core_x0 [expr {$core_y1 - [macro_height $index_q1]}] MY

# Sibling FIFO against the south edge, node queues against the north edge.
# North and south tall macros overlap in y, so each pair has columns of its
# own, and the pairs stand back to back.
set north_y [expr {$core_y1 - $tall_height}]
set x [expr {$core_x0 + $index_width + 15.66}]
set x [put_macro $sib_fifo_lo $x $core_y0 MY]
set x [put_macro $sib_fifo_hi [expr {$x + $channel}] $core_y0 R0]
set x [put_macro $node_q0_lo $x $north_y MY]
set x [put_macro $node_q0_hi [expr {$x + $channel}] $north_y R0]
set x [put_macro $node_q1_lo $x $north_y MY]
put_macro $node_q1_hi [expr {$x + $channel}] $north_y R0

# The root table stands against the north edge above the sibling FIFO, with
# its pins to the east. Under the node queues it closed the only way from
# their pin channels to the ring, and global route overflowed there. Its
# gap to index queue 1 is a full channel, so that rows reach the index
# queue's clock pin at the north edge for that pin's buffer.
put_macro $root_table [expr {$core_x0 + $index_width + $channel}] [expr {$core_y1 - [macro_height $root_table]}] MY

check_macros 2_2_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows within the halo of a macro are cut, and so is every row piece shorter
# than 14 um, which could hold no tap.
set halo_x 2.16
set halo_y 1.08
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# ----------------------------------------------------------------------------
# Pins, taps and scan flops
# ----------------------------------------------------------------------------

source flow/pins.tcl

# tapcell cuts rows around macros again, so it gets the same halo and
# minimum row length
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y \
  -row_min_width  14

source flow/scan_swap.tcl

connect_supplies
check_supplies 2_2_macros
check_constraints 2_2_macros

set channel [open $report_dir/macros.txt w]
puts $channel [format "%-28s %-18s %-5s %9s %9s %9s %9s" instance master orient x0 y0 x1 y1]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  puts $channel [format "%-28s %-18s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $channel ""
puts $channel "halo x $halo_x um, halo y $halo_y um, rows under 14 um removed"
close $channel

save_stage 2_2_macros

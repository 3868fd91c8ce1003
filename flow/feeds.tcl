# ----------------------------------------------------------------------------
# feeds.tcl  IR feed points for signoff from the grid
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

read_db $build_dir/2_3_pdn.odb
set block [ord::get_db_block]

# One point on each M7 strap, a quarter micron inside the die edge, where
# the top grid meets the block. Written as the power.sources table that the
# signoff configuration reads.
set inset [dbu 0.25]
set die   [$block getDieArea]
set channel [open $report_dir/power_sources.toml w]
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] <= [$die yMin]} {
        set y [expr {[$die yMin] + $inset}]
      } else {
        set y [expr {[$die yMax] - $inset}]
      }
      lappend points [format {["%s", %.3f, %.3f]} [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
  if {[llength $points] == 0} {
    error "$net_name has no feed pins"
  }
  puts $channel "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "grid: $net_name [llength $points] feed points"
}
close $channel

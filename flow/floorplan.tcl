# ----------------------------------------------------------------------------
# floorplan.tcl  Outline from starting utilization
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design mpv

read_constraints
check_constraints 2_1_floorplan

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set cell_area   0.0
set cell_count  0
set macro_area  0.0
set macro_count 0
array set uses {}
foreach inst [$block getInsts] {
  incr uses([[$inst getMaster] getName])
}
foreach master [lsort [array names uses]] {
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  set db_master [[ord::get_db] findMaster $master]
  if {[$db_master isBlock]} {
    set area [expr {[um [$db_master getWidth]] * [um [$db_master getHeight]]}]
    set macro_area [expr {$macro_area + $uses($master) * $area}]
    incr macro_count $uses($master)
  } else {
    if {$lib_cell eq ""} {
      error "no Liberty cell for $master"
    }
    set area [get_property $lib_cell area]
    set cell_area [expr {$cell_area + $uses($master) * $area}]
    incr cell_count $uses($master)
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is 2:1 and the core sits a margin inside it on every side. With a
# margin of 40 sites (8 rows) the core width stays on the site grid for
# every whole number of rows.
set utilization 0.46
set row_height  0.27
set site_width  0.054
set margin      2.16

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height      [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
set rows_solved [expr {int(round($height / $row_height))}]

# The outline was fixed at RTL freeze, so the rows come from CORE_ROWS and
# the solved count is only reported
set rows        $::env(CORE_ROWS)
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {2 * $die_height}]
set core_width  [expr {$die_width - 2 * $margin}]
set core_area   [expr {$core_width * $core_height}]
set sites       [expr {round($core_width / $site_width)}]
if {abs($sites * $site_width - $core_width) > 1e-6} {
  error "core width $core_width is off the site grid"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      $::env(SITE)
source $::env(TRACKS_TCL)

set measured [expr {($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report_dir/floorplan.txt w]
puts $channel "Outline of mpv from the synthesized netlist"
puts $channel ""
puts $channel [format "%-34s %10d" "standard cells" $cell_count]
puts $channel [format "%-34s %10.1f um2" "standard-cell area (Liberty)" $cell_area]
puts $channel [format "%-34s %10d" "macros" $macro_count]
puts $channel [format "%-34s %10.1f um2" "macro area (LEF)" $macro_area]
puts $channel [format "%-34s %10.2f" "starting utilization" $utilization]
puts $channel [format "%-34s %10.1f um2" "core area needed" $core_target]
puts $channel [format "%-34s %10.3f um" "core height solved" $height]
puts $channel [format "%-34s %10d" "rows solved" $rows_solved]
puts $channel [format "%-34s %10d" "rows (CORE_ROWS, frozen outline)" $rows]
puts $channel [format "%-34s %10.3f x %.3f um" "core" $core_width $core_height]
puts $channel [format "%-34s %10.3f um" "margin, every side" $margin]
puts $channel [format "%-34s %10.3f x %.3f um" "die (2:1)" $die_width $die_height]
puts $channel [format "%-34s %10.1f um2" "core area" $core_area]
puts $channel [format "%-34s %10.2f %%" "utilization at floorplan" [expr {100 * $measured}]]
puts $channel ""
puts $channel "core height h solves (2h + 2m) h = (cells + macros) / 0.46 with m the margin,"
puts $channel "so that the die (2h + 4m) x (h + 2m) is exactly 2:1; h is rounded to whole rows."
puts $channel "The outline uses CORE_ROWS, fixed at RTL freeze."
close $channel

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" $die_width $die_height $core_width $core_height [expr {100 * $measured}]]
save_stage 2_1_floorplan

# ----------------------------------------------------------------------------
# repair.tcl  Electrical and setup repair after placement
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

load_stage 3_2_scan
read_constraints
set_repair_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports skips the inputs under case analysis, but scan_en and
# test_mode switch in shift, so each gets a buffer beside its pin. scan_en
# then drives every scan flop, and its case analysis is lifted while the
# design is repaired so that repair_design builds its buffer tree.
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports {test_mode scan_en}]
if {$::env(DRIVE_SIZE_SLEW_PS) ne ""} {
  source flow/drive_size.tcl
  lassign [size_drivers_for_slew $::env(DRIVE_SIZE_SLEW_PS)] nets sized missed unmatched
  estimate_parasitics -placement
  puts "repair: $sized of $nets drivers of nets over the slew or capacitance limit sized up, $missed left to buffering, $unmatched not found by name"
} else {
  puts "repair: drivers keep their sizes (DRIVE_SIZE_SLEW_PS empty)"
}
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_clock_slack 3_3_repair.design

# ----------------------------------------------------------------------------
# Setup, LVT first
# ----------------------------------------------------------------------------

# SLVT is held back in the first pass, so that sizing and buffering in LVT
# come first, and is let in for what is left. No more than 35% of the cells
# may be SLVT.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -repair_tns 100 -max_utilization 70
estimate_parasitics -placement
report_clock_slack 3_3_repair.lvt

unset_dont_use $slvt_cells
set_repair_cells
repair_timing -setup -repair_tns 100 -max_utilization 70
estimate_parasitics -placement
report_clock_slack 3_3_repair

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
set channel [open $report_dir/vt_mix.txt w]
puts $channel [format "%-6s %8s %7s" vt cells share]
foreach vt {L SL R} {
  puts $channel [format "%-6s %8d %6.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
close $channel
puts [format "repair: %d cells, SLVT %.1f%%" $total $slvt_share]
if {$slvt_share > 35.0} {
  error [format "SLVT is %.1f%% of the cells, over 35%%" $slvt_share]
}

connect_supplies
check_supplies 3_3_repair
check_constraints 3_3_repair
save_stage 3_3_repair

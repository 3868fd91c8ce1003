# ----------------------------------------------------------------------------
# power_estimate.tcl  Workload power of a placed or routed stage, estimated
# ----------------------------------------------------------------------------
#
# Judges a flow change at placement or after the tree, before any route. It
# is an estimate for comparing two databases of one netlist, not the
# sign-off figure, which comes from signoff's power check on the final
# netlist with extracted parasitics.
#
# Environment:
#   POWER_DB        database to read (any stage from 3_4_dpl on)
#   POWER_ACTIVITY  activity file of a signoff power run (activity/activity.tcl),
#                   each line: set "::so::activity(NET)" {DENSITY DUTY}
#   POWER_SPEF      optional SPEF; without it the wires are estimated from
#                   the placement
#   POWER_OUT       report file
#
# Pins and ports named in the activity file take its density and duty;
# pins of cells that a later stage added take what the timer propagates.
# The SRAMs' fixed 4 mW each is added as signoff adds it.
#
# Run: openroad -no_init -exit scripts/power_estimate.tcl with the flow's
# environment (flow/config.mk), from the project's root.

source flow/pnr_setup.tcl

read_db $::env(POWER_DB)
define_corners typical
foreach lib $::env(LIB_TYPICAL) {
  read_liberty -corner typical $lib
}
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set wires "SPEF $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The file sets each pin and input port that it names, by the instance and
# pin name; pins of cells that a later stage added or renamed take what the
# timer propagates to them.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set known 0
set fresh 0
foreach pin [get_pins -hierarchical *] {
  if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
    incr known
  } else {
    incr fresh
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_power -corner typical -digits 5
set text [sta::redirect_string_end]

set macro_mw 0.0
foreach inst [macro_instances] {
  set macro_mw [expr {$macro_mw + 4.0}]
}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "power: no total line in report_power"
}

# Clock tree cells and registers, from the instances
set groups [dict create clock 0.0 register 0.0 macro 0.0]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set p [sta::instance_power $inst [sta::cmd_scene]]
  set total_w [lindex $p 3]
  if {[string match fakeram* $master]} {
    dict set groups macro [expr {[dict get $groups macro] + $total_w}]
  } elseif {[string match *SDF* $master] || [string match *DFF* $master]} {
    dict set groups register [expr {[dict get $groups register] + $total_w}]
  } elseif {[string match clkbuf* $name] || [string match *clock_buffer* $name] || [string match ICG* $master]} {
    dict set groups clock [expr {[dict get $groups clock] + $total_w}]
  }
}

set channel [open $::env(POWER_OUT) w]
puts $channel "# Workload power estimate (scripts/power_estimate.tcl), not a sign-off figure"
puts $channel "# database $::env(POWER_DB), wires: $wires"
puts $channel "# activity $::env(POWER_ACTIVITY): $known pins named in it, $fresh propagated"
puts $channel [format "internal_mw   %9.3f" [expr {$internal * 1e3}]]
puts $channel [format "switching_mw  %9.3f" [expr {$switching * 1e3}]]
puts $channel [format "leakage_mw    %9.3f" [expr {$leakage * 1e3}]]
puts $channel [format "cells_mw      %9.3f" [expr {$total * 1e3}]]
puts $channel [format "sram_fixed_mw %9.3f" $macro_mw]
puts $channel [format "power_mw      %9.3f" [expr {$total * 1e3 + $macro_mw}]]
puts $channel [format "clock_mw      %9.3f" [expr {[dict get $groups clock] * 1e3}]]
puts $channel [format "register_mw   %9.3f" [expr {[dict get $groups register] * 1e3}]]
puts $channel [format "macro_cell_mw %9.3f" [expr {[dict get $groups macro] * 1e3}]]
puts $channel ""
puts $channel $text
close $channel
puts [format "power: estimate %.2f mW (%s), clock %.2f mW, registers %.2f mW" \
        [expr {$total * 1e3 + $macro_mw}] $wires [expr {[dict get $groups clock] * 1e3}] [expr {[dict get $groups register] * 1e3}]]

# ----------------------------------------------------------------------------
# vt_share.tcl  Threshold flavour share of standard cells
# ----------------------------------------------------------------------------

set limit  35.0
set report [expr {[info exists ::env(VT_REPORT)] ? $::env(VT_REPORT) : "build/own_checks/vt_share.txt"}]

proc finish {passed text} {
  puts "vt_share: [expr {$passed ? {PASS} : {FAIL}}] $text"
  exit [expr {$passed ? 0 : 1}]
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  finish 0 "no database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {(CHECK_ODB unset)}}]"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  finish 0 "$::env(CHECK_ODB) holds no block"
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

# Taps, fillers and endcaps carry a flavour suffix as well, and the fillers
# follow the flavour of their neighbours. The share is judged on logic cells.
# The share over every suffixed instance, which is how repair counts, is
# judged as well, so that neither count can pass a mix the other rejects.
set flavours {L SL R}
set logic    [dict create L 0 SL 0 R 0]
set physical [dict create L 0 SL 0 R 0]
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    incr other
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict incr physical $flavour
  } else {
    dict incr logic $flavour
  }
}

proc total {counts} {
  return [tcl::mathop::+ {*}[dict values $counts]]
}

proc share {counts flavour} {
  set cells [total $counts]
  return [expr {$cells ? 100.0 * [dict get $counts $flavour] / $cells : 0.0}]
}

set logic_cells [total $logic]
set all_cells   [expr {$logic_cells + [total $physical]}]
set every       [dict create]
foreach flavour $flavours {
  dict set every $flavour [expr {[dict get $logic $flavour] + [dict get $physical $flavour]}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [list "Threshold flavours of $::env(CHECK_ODB)" ""]
lappend lines [format "%-8s %10s %8s %10s %8s" flavour logic share every share]
foreach flavour $flavours {
  lappend lines [format "%-8s %10d %7.2f%% %10d %7.2f%%" $flavour \
    [dict get $logic $flavour] [share $logic $flavour] [dict get $every $flavour] [share $every $flavour]]
}
lappend lines [format "%-8s %10d %8s %10d" total $logic_cells "" $all_cells] ""
lappend lines "Physical-only cells (taps, fillers, endcaps): [total $physical]"
lappend lines "Instances with no flavour suffix (macros): $other"

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$logic_cells == 0} {
  finish 0 "no logic cells with an _ASAP7_75t_L, _SL or _R master"
}
set logic_share [share $logic SL]
set every_share [share $every SL]
set text [format "SLVT %.2f%% of %d logic cells, %.2f%% of %d cells with taps and fill, limit %.0f%%" \
  $logic_share $logic_cells $every_share $all_cells $limit]
finish [expr {$logic_share <= $limit && $every_share <= $limit}] $text

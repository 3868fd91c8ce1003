# ----------------------------------------------------------------------------
# pdn.tcl  Supply grid fed at the north and south strap ends
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

load_stage 2_2_macros

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap columns
# ----------------------------------------------------------------------------

# Nothing lies above M7, so the top grid meets this block only at the M7
# strap ends on the north and south edges, and all current reaches them
# along M7. The pitch is set column by column from the current each column
# carries: densest over the ring, which draws most of the logic current
# over the full height, then over the index queues (about four times an
# SRAM's power density). The pitches were set with grid_ir.tcl, as the
# lowest drop that keeps the M7 share under 25%.
set strap_width   0.544
set strap_spacing 0.072
set ring_pitch    3.6
set index_pitch   2.7
set logic_pitch   9.72
set macro_pitch   9.72

# Column edges follow the macros, found by master
set columns {}
foreach inst [macro_instances] {
  set box    [$inst getBBox]
  set master [[$inst getMaster] getName]
  set pitch  [expr {[string match fakeram7_256x32 $master] ? $index_pitch : $macro_pitch}]
  lappend columns [list [um [$box xMin]] [um [$box xMax]] $pitch]
}

# Merge overlapping macro columns, keeping the denser pitch
set columns [lsort -real -index 0 $columns]
set merged  {}
foreach column $columns {
  lassign $column x0 x1 pitch
  if {[llength $merged] && $x0 <= [lindex $merged end 1] + 1.0} {
    lassign [lindex $merged end] last_x0 last_x1 last_pitch
    lset merged end [list $last_x0 [expr {max($x1, $last_x1)}] [expr {min($pitch, $last_pitch)}]]
  } else {
    lappend merged $column
  }
}

# Fill the gaps between macro columns with logic columns
set spans {}
set x $core_x0
foreach column $merged {
  lassign $column x0 x1 pitch
  if {$x0 - $x > 1.0} {
    lappend spans [list $x $x0 $logic_pitch]
  }
  lappend spans $column
  set x $x1
}
if {$core_x1 - $x > 1.0} {
  lappend spans [list $x $core_x1 $ring_pitch]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set channel [open $report_dir/pdn_columns.txt w]
puts $channel [format "%9s %9s %7s %6s" x0 x1 pitch pairs]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
foreach span $spans {
  lassign $span x0 x1 pitch
  set pairs [expr {int(floor(($x1 - $x0 - $pair_width) / $pitch)) + 1}]
  if {$pairs < 1} {
    continue
  }
  set used   [expr {($pairs - 1) * $pitch + $pair_width}]
  set offset [format %.3f [expr {$x0 - $core_x0 + ($x1 - $x0 - $used) / 2}]]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $pitch -offset $offset -number_of_straps $pairs -extend_to_boundary
  puts $channel [format "%9.3f %9.3f %7.3f %6d" $x0 $x1 $pitch $pairs]
}
close $channel

# pdngen's default V6 arrays put cuts 34 nm apart where the deck wants 45.
# Each rail joins each M7 strap of its net through a stack of vias, one
# every 0.54 um along the strap. With the full strap width of cuts (seven)
# every pad of the stack was about 0.5 um wide, so that under each strap the
# stacks closed about 14 M3 and 10 M5 tracks along its whole length: 28% of
# the vertical tracks in the ring, where the straps stand 3.6 um apart, and
# global route overflowed where the ring's vertical nets then crossed onto
# the free M5 over node queue 1 (run S3.16). Two cuts a level make the pads
# about 0.1 um wide. A rail stack carries at most about 40 uA, so the added
# via resistance (about 20 ohm a stack) costs under 1 mV.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2

# Each macro's M4 supply stripes join the core's M7 straps above it
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch 0.078

pdngen -dont_add_pins
pdngen -reset

# ----------------------------------------------------------------------------
# Macro stacks
# ----------------------------------------------------------------------------

# pdngen stacks vias from every M4 supply stripe of a macro (pitch 0.768 um
# per net) to every M7 strap above it. Each stack leaves a pad on M6, the
# only horizontal layer across a macro, so over node queue 1 the 438 pads
# closed about a third of the M6 tracks that the ring's and the digest's
# east-west nets need, and the detailed router left its markers there (run
# S2.10). One stack in four per net and strap is kept: 28 per strap and net
# on a tall macro, for a macro current of about 6 mA. The index queues keep
# all of theirs, since they stand in the corners, away from the crossings.
set stack_keep 4
set removed    0
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set shapes {}
    set heights [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < [$macro_box xMin] || [$box xMax] > [$macro_box xMax]
            || [$box yMin] < [$macro_box yMin] || [$box yMax] > [$macro_box yMax]} {
          continue
        }
        if {![$box isVia] && [[$box getTechLayer] getName] ni {M5 M6}} {
          continue
        }
        # A stack's vias and pads share the height of their M4 stripe
        set height [expr {round(([$box yMin] + [$box yMax]) / 100.0)}]
        lappend shapes $box $height
        dict set heights $height 1
      }
    }
    set kept [dict create]
    set index 0
    foreach height [lsort -integer [dict keys $heights]] {
      if {$index % $stack_keep == 0} {
        dict set kept $height 1
      }
      incr index
    }
    foreach {box height} $shapes {
      if {![dict exists $kept $height]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    puts "grid: [$inst getName] $net_name keeps [dict size $kept] of [dict size $heights] stack heights"
  }
}
puts "grid: $removed macro stack shapes removed"

# ----------------------------------------------------------------------------
# M6 straps
# ----------------------------------------------------------------------------

# pdngen will not run a rail's stack to M7 past an M6 strap, so the M6
# straps are drawn here after the stacks exist, each at a height where no
# pad of the other net lies within spacing, and then joined to M7. They only
# spread current sideways between M7 straps and keep M6 free for the bus and
# the ring, so they stay sparse. Across the index queues they are denser and
# reach into the logic beside them, to share those macros' current with the
# neighbouring straps.
set m6_layer   [[ord::get_db_tech] findLayer M6]
set m6_width   [dbu 0.16]
set m6_keep    [expr {[dbu 0.072] + $m6_width / 2}]
set row_height [dbu 0.27]

proc m6_pads {net_name} {
  set pads {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $::m6_layer} {
          lappend pads [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
        continue
      }
      foreach shape [via_shapes $box $::m6_layer] {
        lappend pads $shape
      }
    }
  }
  return $pads
}

# A strap at height y keeps 0.072 um (the spacing of a wide M6 wire) from
# every pad of the other net. A pad of its own net either overlaps the strap,
# and merges with it, or keeps the kit's M6 spacing: 0.032 um above or below
# (M6.S.1) and 0.040 um beside it (M6.S.2).
set m6_same_gap_y [dbu 0.032]
set m6_same_gap_x [dbu 0.040]

proc m6_clear {pads same_pads x0 x1 y} {
  set half [expr {$::m6_width / 2}]
  set gap  [expr {$::m6_keep - $half}]
  foreach pad $pads {
    lassign $pad pad_x0 pad_x1 pad_y0 pad_y1
    if {$pad_x1 > $x0 - $gap && $pad_x0 < $x1 + $gap && $pad_y1 > $y - $::m6_keep && $pad_y0 < $y + $::m6_keep} {
      return 0
    }
  }
  set y0 [expr {$y - $half}]
  set y1 [expr {$y + $half}]
  foreach pad $same_pads {
    lassign $pad pad_x0 pad_x1 pad_y0 pad_y1
    if {$pad_x1 > $x0 && $pad_x0 < $x1 && $pad_y1 > $y0 && $pad_y0 < $y1} {
      continue
    }
    if {$pad_x1 > $x0 - $::m6_same_gap_x && $pad_x0 < $x1 + $::m6_same_gap_x
        && $pad_y1 > $y0 - $::m6_same_gap_y && $pad_y0 < $y1 + $::m6_same_gap_y} {
      return 0
    }
  }
  return 1
}

# A VDD strap sits on a VDD rail and its VSS partner three rows higher. The
# pair spans the core, across the macros as well, and moves up by two rows
# at a time until neither strap comes within spacing of a pad of the other
# net.
proc add_m6_pair {row x0 x1 pads_of} {
  set core [[ord::get_db_block] getCoreArea]
  for {set shift 0} {$shift < 12} {incr shift 2} {
    set y_vdd [expr {[$core yMin] + ($row + $shift) * $::row_height}]
    set y_vss [expr {$y_vdd + 3 * $::row_height}]
    if {$y_vss + $::m6_width > [$core yMax]} {
      return 0
    }
    if {[m6_clear [dict get $pads_of VDD] [dict get $pads_of VSS] $x0 $x1 $y_vdd]
        && [m6_clear [dict get $pads_of VSS] [dict get $pads_of VDD] $x0 $x1 $y_vss]} {
      foreach {net_name y} [list VDD $y_vdd VSS $y_vss] {
        set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
        odb::dbSBox_create $swire $::m6_layer $x0 [expr {$y - $::m6_width / 2}] $x1 [expr {$y + $::m6_width / 2}] STRIPE
      }
      return 1
    }
  }
  puts "grid: no clear M6 pair near row $row"
  return 0
}

set pads_of [dict create VDD [m6_pads VSS] VSS [m6_pads VDD]]
set index_macros {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend index_macros $inst
  }
}

# Global straps every 40 rows, on the VDD rails (odd rows)
set m6_pitch 40
set m6_count 0
set rows [expr {[$core dy] / $row_height}]
for {set row 21} {$row + 3 < $rows} {incr row $m6_pitch} {
  incr m6_count [add_m6_pair $row [$core xMin] [$core xMax] $pads_of]
}

# Local straps across each index queue every 8 rows, reaching 20 um east
foreach inst $index_macros {
  set box [$inst getBBox]
  set first [expr {int(ceil(double([$box yMin] - [$core yMin]) / $row_height)) | 1}]
  for {set row $first} {[$core yMin] + ($row + 3) * $row_height <= [$box yMax]} {incr row 8} {
    incr m6_count [add_m6_pair $row [$core xMin] [expr {[$box xMax] + [dbu 20.0]}] $pads_of]
  }
}
puts "grid: $m6_count M6 strap pairs"

define_pdn_grid -name spread -existing
add_pdn_connect -grid spread -layers {M6 M7} -cut_pitch 0.078
pdngen -dont_add_pins
pdngen -reset

# ----------------------------------------------------------------------------
# Feed pins
# ----------------------------------------------------------------------------

# Each M7 strap end on the north and south die edges becomes a pin of its
# net. These are the only places the top grid can reach.
set feed_length [dbu 1.0]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set feeds 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach {edge y0 y1} [list south [$die yMin] [expr {[$die yMin] + $feed_length}] \
                                 north [expr {[$die yMax] - $feed_length}] [$die yMax]] {
        if {[$box yMin] <= $y0 && [$box yMax] >= $y1} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1
          $pin setPlacementStatus FIRM
          incr feeds
        }
      }
    }
  }
  puts "grid: $net_name fed at $feeds M7 strap ends"
  if {$feeds == 0} {
    error "$net_name has no M7 strap reaching the north or south edge"
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies 2_3_pdn
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $report_dir/2_3_pdn.$net_name.grid_errors.txt
}
source scripts/strap_share.tcl
report_strap_share $report_dir/strap_share.txt

save_stage 2_3_pdn

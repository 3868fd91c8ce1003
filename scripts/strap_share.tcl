# ----------------------------------------------------------------------------
# strap_share.tcl  Supply share of M6 and M7 routing tracks
# ----------------------------------------------------------------------------

# A track is lost wherever a minimum-width wire on it would come closer to a
# supply shape than the spacing rule allows. Straps and the via pads under
# them both count, so the share includes width, spacing and pads. The
# spacing is the layer's table value for the wider of the two shapes.
proc strap_share {layer_name} {
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set die    [$block getDieArea]
  set half   [expr {[$layer getWidth] / 2}]
  set wide   [dbu 0.072]
  set narrow [$layer getSpacing]
  set grid   [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [$grid getGridX]
    set low_end  [$die yMin]
    set high_end [$die yMax]
  } else {
    set tracks [$grid getGridY]
    set low_end  [$die xMin]
    set high_end [$die xMax]
  }
  set length [expr {$high_end - $low_end}]
  set first  [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $first}]
  set count  [llength $tracks]

  array set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set shapes [via_shapes $box $layer]
        } elseif {[$box getTechLayer] eq $layer} {
          set shapes [list [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]]
        } else {
          continue
        }
        foreach shape $shapes {
          lassign $shape x0 x1 y0 y1
          set narrow_side [expr {min($x1 - $x0, $y1 - $y0)}]
          set spacing [expr {$narrow_side > [$layer getWidth] ? $wide : $narrow}]
          if {$vertical} {
            set across0 $x0; set across1 $x1
            set along0  $y0; set along1  $y1
          } else {
            set across0 $y0; set across1 $y1
            set along0  $x0; set along1  $x1
          }
          set low  [expr {int(floor(double($across0 - $spacing - $half - $first) / $pitch)) + 1}]
          set high [expr {int(ceil(double($across1 + $spacing + $half - $first) / $pitch)) - 1}]
          for {set track [expr {max($low, 0)}]} {$track <= min($high, $count - 1)} {incr track} {
            lappend spans($track) [list [expr {max($along0 - $spacing, $low_end)}] [expr {min($along1 + $spacing, $high_end)}]]
          }
        }
      }
    }
  }

  # Union of the lost stretches on each track
  set lost 0.0
  foreach track [array names spans] {
    set end -1e18
    foreach span [lsort -real -index 0 $spans($track)] {
      lassign $span start stop
      if {$start > $end} {
        set lost [expr {$lost + $stop - $start}]
        set end $stop
      } elseif {$stop > $end} {
        set lost [expr {$lost + $stop - $end}]
        set end $stop
      }
    }
  }
  return [expr {$lost / (double($count) * $length)}]
}

proc report_strap_share {path} {
  set channel [open $path w]
  puts $channel "Supply share of routing tracks (width, spacing and via pads)"
  puts $channel ""
  set shares {}
  foreach layer {M6 M7} {
    set share [strap_share $layer]
    lappend shares $layer $share
    puts $channel [format "%-4s %6.2f %%" $layer [expr {100 * $share}]]
    puts [format "grid: %s strap share %.2f%%" $layer [expr {100 * $share}]]
  }
  close $channel
  return $shares
}

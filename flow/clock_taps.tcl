# ----------------------------------------------------------------------------
# clock_taps.tcl  Clock tree taps by arrival and place
# ----------------------------------------------------------------------------

# Walks from a clock net up to its port, and tells a free-running net from
# one behind a clock gate
proc tree_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
}

# Slow-corner arrival of the clock's rising edge at a pin, in ps. The
# arrivals are brought up to date first, since the path iterator reads
# whatever the last timing update left.
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [expr {1e12 * [dict get $times clk_core slow]}]
}

# Candidate taps: nets of the free-running clk_core tree, with the arrival
# at the driver and the places of all their pins
proc tree_taps {} {
  set taps {}
  foreach net [sta::find_all_clk_nets] {
    if {[tree_source $net] ne "clk_core"} {
      continue
    }
    set pin_name ""
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points [um $x] [um $y]
      if {[$iterm isOutputSignal]} {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$pin_name ne ""} {
      lappend taps [list $net $pin_name [slow_arrival $pin_name] $points]
    }
  }
  return $taps
}

# The tap whose arrival plus the gate's delay lands nearest the target.
# Distance to the tap's nearest pin counts a little, for the wire to the
# gate. A tap within 30 um is
# taken when one lands within 15 ps, else the best within 60 um, and a
# farther one only when there is nothing nearer, since a long wire from a
# tap slows the edges at the tap's own registers.
proc best_tap {taps x y target gate_delay} {
  foreach reach {30 60 1000} {
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net pin_name arrival points
      set distance 1e9
      foreach {tap_x tap_y} $points {
        set distance [expr {min($distance, abs($tap_x - $x) + abs($tap_y - $y))}]
      }
      if {$distance > $reach} {
        continue
      }
      set error [expr {abs($arrival + $gate_delay - $target)}]
      set cost  [expr {$error + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best_cost  $cost
        set best       $tap
        set best_error $error
      }
    }
    if {$best ne "" && ($best_error <= 15.0 || $reach >= 60)} {
      return $best
    }
  }
  error "no clk_core tap found for the clock gate at $x $y"
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

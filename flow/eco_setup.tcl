# ----------------------------------------------------------------------------
# eco_setup.tcl  Legalization and route of the routed ECO
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

proc record_placement {name} {
  upvar 1 $name place
  foreach inst [[ord::get_db_block] getInsts] {
    set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Only new, resized or moved cells may move in legalization: every other placed
# cell is locked around it and placed again after it. The cells that move
# keep one site free on each side, so that no routed pin beside them loses
# its access points.
proc legalize_changed_cells {name} {
  upvar 1 $name place_before
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)]
        && $place_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend moving $name
    }
  }
  puts "route: [llength $moving] new, resized or moved cells legalized"
  if {[llength $moving] > 0} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
    detailed_placement -max_displacement {100 100}
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc set_eco_routing_layers {} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2    0.5
  set_global_routing_layer_adjustment M3    0.3
  set_global_routing_layer_adjustment M4-M5 0.15
  set_global_routing_layer_adjustment M6    0.05
  set_global_routing_layer_adjustment M7    0.15
}

# A clock buffer that the repair put at the source end of a long clock net
# reaches its loads through the whole wire, and the leaf buffers behind it
# then clock their registers up to 90 ps late (150 to 164 ps of slew at the
# seven leaf inputs of one net in run S6.4). Each driver of two or more
# loads that the extraction stage found over the slew limit is moved to the
# centre of its loads. The nets of the moved drivers are returned, since
# their extracted parasitics no longer hold.
proc move_clock_drivers {report} {
  set block [ord::get_db_block]
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line name} [regexp -all -inline -line {^  (\S+/\S+) [0-9.]+$} $text] {
    set iterm [$block findITerm $name]
    if {$iterm ne "" && $iterm ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set stale {}
  foreach net [dict values $nets] {
    set driver ""
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {$driver eq "" || $loads < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {$x / $loads - [$box getDX] / 2}]
    set y [expr {$y / $loads - [$box getDY] / 2}]
    puts [format "clock: %s moved from (%.2f, %.2f) to (%.2f, %.2f), centre of %d loads on %s" \
      [$driver getName] [um [$box xMin]] [um [$box yMin]] [um $x] [um $y] $loads [$net getName]]
    $driver setLocation $x $y
    foreach iterm [$driver getITerms] {
      set driver_net [$iterm getNet]
      if {$driver_net ne "NULL" && $driver_net ne "" && ![$driver_net isSpecial]} {
        lappend stale [$driver_net getName]
      }
    }
  }
  return $stale
}

# Copy of a SPEF without the named nets, which then keep the placement
# estimate
proc spef_without_nets {source target names} {
  set drop [dict create]
  foreach name $names {
    dict set drop [string map {\\ {}} $name] 1
  }
  set input  [open $source r]
  set output [open $target w]
  set section ""
  set skip 0
  set indices [dict create]
  while {[gets $input line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set skip [dict exists $indices [lindex $line 1]]
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $drop [string map {\\ {}} $name]]} {
        dict set indices $index 1
      }
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $input
  close $output
  return [dict size $indices]
}

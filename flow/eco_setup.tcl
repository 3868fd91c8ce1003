# ----------------------------------------------------------------------------
# eco_setup.tcl  Legalization and route of the routed ECO
# ----------------------------------------------------------------------------

source flow/route_setup.tcl
source flow/clock_taps.tcl
source flow/parasitics.tcl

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
    # One name at a time, since get_cells splits a list of names with
    # escaped brackets wrongly
    set cells {}
    foreach name $moving {
      lappend cells {*}[get_cells $name]
    }
    set_placement_padding -instances $cells -left 1 -right 1
    detailed_placement -max_displacement {100 100}
    set_placement_padding -instances $cells -left 0 -right 0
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

# Constant outputs shared one tie cell, and their port buffers sat beside it
# up to 300 um from their pins (run S6.7). Each moves to its pin with a tie
# cell of its own. The changed nets are returned.
proc separate_constant_outputs {} {
  set block [ord::get_db_block]
  set stale {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set port_net [$bterm getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    set tie ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$tie eq "" || $distance < [dbu 20]} {
      continue
    }
    set name [unused_name port_tie]
    set new_tie [odb::dbInst_create $block [$tie getMaster] ${name}_tie]
    set new_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$new_tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $new_net
      }
    }
    $input disconnect
    $input connect $new_net
    $buffer setLocation $x $y
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    puts [format "electrical: %s buffer %s moved %.1f um to its pin, tie %s" \
      [$bterm getName] [$buffer getName] [um $distance] [$new_tie getName]]
    lappend stale [$port_net getName] [$new_net getName]
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    } else {
      lappend stale [$tie_net getName]
    }
  }
  return [lsort -unique $stale]
}

# Nets over the slew limit at any corner, with their pins over it. The limit
# is taken 10% under the library's 320 ps, since sign-off's extraction read
# up to 12 ps more slew than the flow's (run S7.2).
proc slew_violations {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set_max_transition 288 [current_design]
  foreach corner {slow typical fast} {
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_slew -violators -corner $corner -format end} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error "electrical: slew report at $corner failed: $message"
    }
    foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $text] {
      # The database keeps the brackets of instance names escaped
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $name]
      }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict lappend nets [[$iterm getNet] getName] $iterm
      }
    }
  }
  set_max_transition 320 [current_design]
  return $nets
}

# The smallest size of the same cell with at least twice the drive, or the
# largest there is, for cells below eight times the unit drive
proc larger_sizes {master} {
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} $master -> base size suffix vt]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> other] && $other > $size} {
        lappend sizes [list $other $candidate]
      }
    }
  }
  set sizes [lsort -integer -index 0 $sizes]
  if {[llength $sizes] == 0 || $size >= 8} {
    return {}
  }
  foreach entry $sizes {
    if {[lindex $entry 0] >= 2 * $size} {
      return [lindex $entry 1]
    }
  }
  return [lindex $sizes end 1]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A name that no instance or net of an earlier ECO round has taken
proc unused_name {prefix} {
  set block [ord::get_db_block]
  while {1} {
    set name ${prefix}_[incr ::eco_names($prefix)]
    if {[$block findInst ${name}_buffer] eq "NULL" && [$block findInst ${name}_tie] eq "NULL"
        && [$block findNet ${name}_net] eq "NULL"} {
      return $name
    }
  }
}

# The resizer's insert_buffer stops on parasitics that are part estimate and
# part SPEF (EST-0104), so these buffers are made in the database.
proc buffer_loads {net loads master x y} {
  set block [ord::get_db_block]
  set name  [unused_name slew]
  set buffer  [odb::dbInst_create $block $master ${name}_buffer]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::slew_nets [$net getName] [$new_net getName]
}

# A detoured net can break the slew limit on the extracted route while its
# Steiner tree, which repair_design judges, passes (107 of 118 misses in run
# S5.5). Its driver is sized up, or a strong driver gets a buffer half way
# to each load over the limit. The changed nets are returned.
proc resize_slew_drivers {} {
  set ::slew_nets {}
  set resized 0
  set buffered 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violations [slew_violations]
    puts "electrical: pass $pass, [dict size $violations] nets over the slew limit"
    if {[dict size $violations] == 0} {
      break
    }
    dict for {name iterms} $violations {
      set net [[lindex $iterms 0] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match TIE* $master]} {
        continue
      }
      regexp {_ASAP7_75t_(\w+)$} $master -> vt
      set choice [larger_sizes $master]
      if {$choice ne ""} {
        $inst swapMaster $choice
        puts "electrical: [$inst getName] $master -> [$choice getName] on $name"
        incr resized
        continue
      }
      lassign [center [$inst getBBox]] x0 y0
      set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
      if {[lsearch -exact $iterms $driver] >= 0} {
        set loads {}
        foreach iterm [$net getITerms] {
          if {$iterm ne $driver} {
            lappend loads $iterm
          }
        }
        buffer_loads $net $loads $buffer_master $x0 $y0
        puts "electrical: [$inst getName] $master gets a buffer beside it on $name"
        incr buffered
        continue
      }
      foreach iterm [lsort -unique $iterms] {
        lassign [center [[$iterm getInst] getBBox]] x1 y1
        buffer_loads $net [list $iterm] $buffer_master [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        puts "electrical: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets a buffer half way from [$inst getName] on $name"
        incr buffered
      }
    }
  }
  puts "electrical: $resized drivers resized, $buffered buffers inserted"
  return [lsort -unique $::slew_nets]
}

# A leaf net hung with more buffers slowed its own registers' edges to 95 ps
# at TT (run S7.5), so taps are taken from nets that drive buffers only.
proc drives_buffers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# A free-running leaf whose port registers land over 30 ps after the clk_core
# mean is hung on an earlier tap, aiming its latest port register 10 ps after
# the mean (the result registers sat 68 ps late behind a repeater, run S7.2).
# The changed nets are returned.
proc rehang_late_leaves {} {
  set block [ord::get_db_block]
  set port_set [dict create]
  foreach name [port_registers] {
    dict set port_set $name 1
  }
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [dict get $means slow]
  set leaves [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $port_set [instance_of [get_full_name $pin]]]} {
      set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
      set offset [expr {1e12 * ([dict get $corners slow] - $mean)}]
      if {![dict exists $leaves $net_name] || $offset > [dict get $leaves $net_name]} {
        dict set leaves $net_name $offset
      }
    }
  }

  set taps [tree_taps]
  set changed {}
  dict for {net_name offset} $leaves {
    set leaf [clock_driver [$block findNet $net_name]]
    if {$offset < 30.0 || $leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set input [[$leaf findITerm A] getNet]
    if {[tree_source $input] ne "clk_core"} {
      continue
    }
    set arrival [slow_arrival [$leaf getName]/A]
    set earlier {}
    foreach tap $taps {
      if {[lindex $tap 2] < $arrival - 5.0 && [lindex $tap 0] ne $input && [drives_buffers_only [lindex $tap 0]]} {
        lappend earlier $tap
      }
    }
    if {![llength $earlier]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set tap [best_tap $earlier [um $x] [um $y] [expr {$arrival - $offset + 10.0}] 0.0]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [lindex $tap 0]
    lappend changed [$input getName] [[lindex $tap 0] getName]
    puts [format "clock: leaf %s with port registers up to %+.1f ps moves from %s to %s at %.1f ps" \
      [$leaf getName] $offset [$input getName] [[lindex $tap 0] getName] [lindex $tap 2]]
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Nets that the round changes
# ----------------------------------------------------------------------------

# Placement of every cell and pins of every signal net, written before the
# round's first edit
proc write_connectivity {path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  foreach inst [$block getInsts] {
    puts $channel [list inst [$inst getName] [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    puts $channel [list net [$net getName] [net_pins $net]]
  }
  close $channel
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets that are new, whose pins differ from the snapshot, or that
# reach a cell that is new, moved or resized since
proc changed_nets {path} {
  set block [ord::get_db_block]
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      set cell_before([lindex $line 1]) [lrange $line 2 end]
    } else {
      set pins_before([lindex $line 1]) [lindex $line 2]
    }
  }
  close $channel

  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
      dict set changed_cells $name 1
    }
  }

  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
      lappend nets $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  puts "route: [dict size $changed_cells] cells and [llength $nets] nets changed in the round"
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Signal nets with a pin on any cell whose box comes within the distance of
# the named instance
proc nets_near {inst_name distance} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || $inst eq ""} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL" || $inst eq ""} {
    return {}
  }
  set box [$inst getBBox]
  set reach [dbu $distance]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set nets [dict create]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Only the changed nets are routed again, so that the round leaves every
# other wire, clock nets included, as the previous route had it. A kept wire
# can take the last access point of a pin (DRT-1231 in trials S6.1 to S6.3,
# and on two scan-enable pins of untouched flops in run S9.7). The error
# itself reads only "DRT-1231": the pins stand in the router's messages,
# which are captured for that. The wires of each such pin's net and of the
# nets around its cell then go too, over a wider reach at each try.
#
# Markers that a route leaves (an M3 spacing to a macro pin in run S10.1)
# are routed once more: the signal nets that the report names lose their
# wires. The report of a second detailed_route in the same session repeats
# the markers of the first to the marker (1,565 and 328 in the two rounds of
# run S11.1, each after the wires of every marker's nets were removed and
# routed again), while signoff's routing check found none on the final
# database and a route of round 2's database in a new session started and
# ended with none (run S11.5). The flow then judged a route by a report
# that did not describe it, so each such route runs in a session of its
# own (flow/eco_reroute.sh), one detailed_route a session.
proc route_changed_nets {snapshot drc_report} {
  set nets [changed_nets $snapshot]
  puts "route: [destroy_wires $nets] wires removed for the changed nets"
  return [route_session $drc_report 0]
}

# One detailed route. The nets to route again in the next session lose
# their wires here, and their count is left in the reports for
# flow/eco_reroute.sh: 0 when the route stopped without a marker on a
# signal net.
proc route_session {drc_report try} {
  set block   [ord::get_db_block]
  set reaches {3 8 20 20 20 20}
  set reach   [lindex $reaches [expr {min($try, [llength $reaches] - 1)}]]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set text [utl::teeStringEnd]
  set stale {}
  if {$failed} {
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "route: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set near [nets_near $inst_name $reach]
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
        lappend near [$iterm getNet]
      }
      if {![llength $near]} {
        error "route: detailed route failed on $pin, which names no cell of the block"
      }
      puts "route: no access point on $pin, its net and [llength $near] nets within $reach um to route again"
      lappend stale {*}$near
    }
    # Whatever the stopped route left is checked again by the next session
    foreach net [marker_nets $drc_report] {
      lappend stale $net
    }
  } else {
    set stale [marker_nets $drc_report]
    if {[llength $stale]} {
      puts "route: markers left on [llength $stale] nets, to route again in a new session"
    }
  }
  set stale [lsort -unique $stale]
  if {[llength $stale]} {
    puts "route: [destroy_wires $stale] wires removed for the next session's route"
  }
  set channel [open $::report_dir/6_4_eco_reroute.txt w]
  puts $channel [llength $stale]
  close $channel
  return [llength $stale]
}

# The routed round's database and its shift-mode timing, extracted after
# the database is written. The functional timing is reported by the finish
# stage.
proc finish_eco_route {drc_report} {
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "route: $markers router violations after the ECO route"
  if {![design_is_routed]} {
    error "6_4_eco: unrouted nets remain"
  }
  check_supplies 6_4_eco
  save_stage 6_4_eco

  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/6_4_eco.spef
  read_route_spef $::build_dir/6_4_eco.spef
  report_stage_slack 6_4_eco_shift
}

# Signal nets named as a source of a marker in the router's report
proc marker_nets {drc_report} {
  if {![file exists $drc_report]} {
    return {}
  }
  set block [ord::get_db_block]
  set channel [open $drc_report r]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && $net ne "" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

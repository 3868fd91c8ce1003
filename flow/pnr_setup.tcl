# ----------------------------------------------------------------------------
# pnr_setup.tcl  Libraries, checkpoints and stage checks
# ----------------------------------------------------------------------------

set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
set stage_start [clock milliseconds]
file mkdir $report_dir

set_thread_count [expr {min($::env(NUM_THREADS), 8)}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_physical_libraries {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

proc read_timing_libraries {} {
  define_corners slow fast
  foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_timing_libraries
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set channel [open $::report_dir/runtimes.txt a]
  puts $channel [format "%-16s %8.1f s  %s" $name $seconds [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S]]
  close $channel
  puts "stage $name written in [format %.1f $seconds] s"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query in the SDC that matches nothing only warns in OpenSTA. The warning
# procedure is wrapped while the file is read, so that such a query stops
# the stage.
proc read_constraints {} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    ::sta::sta_warn_plain $id $message
    if {[regexp {not found|matches nothing|no match} $message]} {
      lappend ::unmatched "STA-$id $message"
    }
  }
  set failed [catch {read_sdc $::env(SDC_FUNC)} error]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "reading $::env(SDC_FUNC) failed: $error"
  }
  if {[llength $::unmatched]} {
    error "$::env(SDC_FUNC) names objects that do not exist:\n  [join $::unmatched "\n  "]"
  }
  source $::env(RC_TCL)

  # Layer RC fitted to the extracted route of run S5.4
  source flow/layer_rc.tcl

  # Clock trunks run on M5 and above, so the platform's 51 ohm/um clock
  # estimate would overstate the tree's delay by a factor of about two.
  set_wire_rc -clock -layer M5
}

proc check_constraints {stage} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set channel [open $::report_dir/$stage.check_setup.txt w]
  puts -nonewline $channel $text
  close $channel
  if {[regexp -nocase {unconstrained} $text]} {
    puts $text
    error "$stage: unconstrained endpoints, see $::report_dir/$stage.check_setup.txt"
  }
}

# ----------------------------------------------------------------------------
# Supplies and macros
# ----------------------------------------------------------------------------

proc connect_supplies {} {
  if {[llength [[ord::get_db_block] getNets]] == 0} {
    return
  }
  if {[[ord::get_db_block] findNet VDD] eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] VDD]
    $net setSpecial
    $net setSigType POWER
  }
  if {[[ord::get_db_block] findNet VSS] eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] VSS]
    $net setSpecial
    $net setSigType GROUND
  }
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {stage} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] in {"" NULL}} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "$stage: [llength $loose] supply pins on no net, first [lrange $loose 0 9]"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {stage} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set faults {}
  set boxes  {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    error "$stage: illegal macros\n  [join $faults "\n  "]"
  }
}

# The kit's wire and cut resistance in the database, as ohms per square of
# minimum-width wire and ohms per cut, from the stack's copy of the kit's RC
# set-up (kohm per micron and per cut). set_layer_rc writes the fitted
# estimate of flow/layer_rc.tcl into the database's layers, and the
# technology LEF gives no resistance, so a database written after it carries
# the fit's values, which lump vias and detours of signal routes into each
# micron (up to 1.51 times the kit's sheet resistance, on M6). The static
# drop of the grid is read from the database's values, and with the fit's
# it read 7.13% where the kit's give 6.28% on the same database (run S10.3).
proc set_kit_resistance {} {
  set tech [ord::get_db_tech]
  set stream [open $::env(RC_TCL) r]
  set count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
      set layer [$tech findLayer $name]
      $layer setResistance [expr {1e3 * $kohms * [um [$layer getWidth]]}]
      incr count
    } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
      [$tech findLayer $name] setResistance [expr {1e3 * $kohms}]
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    error "$::env(RC_TCL) gives no layer or cut resistance"
  }
  set sheets {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend sheets $name [format %.3f [[$tech findLayer $name] getResistance]]
  }
  puts "grid: kit resistance in the database, ohms a square: $sheets"
}

# Synthesis leaves scan flops out, and repair may take a flop up to one of
# REPAIR_FLOP_CELLS where a long net behind it would otherwise get buffers
proc set_repair_cells {} {
  set_dont_use $::env(DONT_USE_CELLS)
  if {$::env(REPAIR_FLOP_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(REPAIR_FLOP_CELLS)]
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Shapes of a placed supply via on one layer, as {x0 x1 y0 y1} in dbu
proc via_shapes {box layer} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq $layer} {
      lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}] \
                           [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# Worst and total negative setup slack of each clock at the slow corner
proc report_clock_slack {stage} {
  set channel [open $::report_dir/$stage.timing.txt w]
  puts $channel [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
  foreach clock [sta::sort_by_name [all_clocks]] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0.0 -corner slow]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts $channel [format "%-10s %10.1f %12.1f %10d" $name $worst $total [llength $paths]]
    puts [format "timing: %s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" $stage $name $worst $total [llength $paths]]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------

proc expand_ports {words} {
  set ports {}
  foreach word $words {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $word
    }
  }
  return $ports
}

proc read_pin_order {path} {
  set lines {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    lassign $line edge layer from to
    if {$edge ni {north south east west} || ![string is double -strict $from] || ![string is double -strict $to]} {
      error "$path: cannot read '$line'"
    }
    lappend lines [list $edge $layer $from $to [expand_ports [lrange $line 4 end]]]
  }
  close $channel
  return $lines
}

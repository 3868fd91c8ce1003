# ----------------------------------------------------------------------------
# views.tcl  Hand-off views: timing of one corner, or the physical views
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

# ----------------------------------------------------------------------------
# Report text
# ----------------------------------------------------------------------------

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Body of a brace group
proc group_body {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$start + 1}] [expr {$index - 1}]]
        }
      }
    }
  }
  error "unbalanced braces after character $start"
}

proc supply_names {type} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq $type} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Layer rectangles of a LEF body
proc lef_rects {body layer_name} {
  set rects {}
  set layer ""
  foreach line [split $body \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {$layer eq $layer_name && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  return $rects
}

# ----------------------------------------------------------------------------
# Model checks
# ----------------------------------------------------------------------------

# One table of a model arc
proc model_table {text pin related type table} {
  set at [string first "pin(\"$pin\") \{" $text]
  if {$at < 0} {
    error "the model has no pin $pin"
  }
  set body [group_body $text [string first "\{" $text $at]]
  set from 0
  while {[set at [string first "timing() \{" $body $from]] >= 0} {
    set arc  [group_body $body [string first "\{" $body $at]]
    set from [expr {$at + [string length $arc]}]
    if {![regexp "related_pin\\s*:\\s*\"$related\"" $arc] || ![regexp "timing_type\\s*:\\s*$type\\s*;" $arc]} {
      continue
    }
    set at [string first "$table\(" $arc]
    if {$at < 0} {
      break
    }
    set values [group_body $arc [string first "\{" $arc $at]]
    set index {}
    regexp {index_1\("([^"]*)"\)} $values -> index
    regexp {values\("([^"]*)"\)} $values -> numbers
    return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $numbers] ,]]
  }
  error "the model has no $type arc $table from $related to $pin"
}

# Linear lookup, extrapolated past the index
proc table_at {table load} {
  lassign $table index values
  if {![llength $index]} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set step 0} {$step < $last && $load > [lindex $index [expr {$step + 1}]]} {incr step} {}
  lassign [lrange $index $step [expr {$step + 1}]] x0 x1
  lassign [lrange $values $step [expr {$step + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Pin, wire and total capacitance
proc net_caps {name} {
  sta::redirect_string_begin
  report_net $name
  set text [sta::redirect_string_end]
  set caps {}
  foreach kind {Pin Wire Total} {
    if {![regexp "$kind capacitance: (\[0-9.\]+-)?(\[0-9.\]+)" $text -> low high]} {
      error "report_net $name gives no $kind capacitance"
    }
    lappend caps $high
  }
  return $caps
}

# Path ends from or to a port
proc port_paths {direction port delay} {
  set ends {}
  if {$direction eq "-rise_from"} {
    set found [find_timing_paths -rise_from [get_ports $port] -path_delay $delay \
                 -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set found [find_timing_paths -rise_to [get_ports $port] -path_delay $delay \
                 -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint -sort_by_slack]
  }
  foreach path_end $found {
    if {$direction eq "-rise_to" || ![$path_end is_output_delay]} {
      lappend ends $path_end
    }
  }
  if {![llength $ends]} {
    error "no $delay path $direction $port"
  }
  return $ends
}

# Worst setup or hold figure
proc input_figure {port delay} {
  set best ""
  foreach path_end [port_paths -rise_from $port $delay] {
    set points [get_property $path_end points]
    set data   [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock  [sta::time_sta_ui [$path_end target_clk_delay]]
    set check  [sta::time_sta_ui [$path_end margin]]
    set figure [expr {$delay eq "max" ? $data - $clock + $check : $clock - $data + $check}]
    if {$best eq "" || $figure > $best} {
      set best $figure
      set path [format "data %.2f, capture clock %.2f, check %.2f, at %s" $data $clock $check \
                  [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return [list $best $path]
}

# ----------------------------------------------------------------------------
# View set and design
# ----------------------------------------------------------------------------

set view_set [expr {[info exists ::env(VIEW_SET)] ? $::env(VIEW_SET) : "timing"}]
if {$view_set eq "timing"} {
  set corner $::env(VIEW_CORNER)
  if {$corner ni {slow typical fast}} {
    error "VIEW_CORNER is '$corner', not slow, typical or fast"
  }
} elseif {$view_set ne "physical"} {
  error "VIEW_SET is '$view_set', not timing or physical"
}

set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

if {$view_set eq "physical"} {

  # LEF abstract
  set lef    $view_dir/mpv.lef
  set width  [um [$die dx]]
  set height [um [$die dy]]
  set slack  0.0005
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die starts at [um [$die xMin]] [um [$die yMin]], not at 0 0: check the abstract's coordinates before handing it off"
  }

  # Every routing layer is blocked over the whole die, pins included, so that
  # a top router sees no free track over the block.
  write_abstract_lef -bloat_occupied_layers $lef
  set text [read_text $lef]
  if {![regexp -indices -line {^[ \t]*OBS[ \t]*$} $text obs_start]} {
    error "$lef has no OBS"
  }
  set obs [string range $text [lindex $obs_start 1] [string first "\n  END" $text [lindex $obs_start 1]]]
  set open_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach rect [lef_rects $obs [$layer getName]] {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $slack && $y0 <= $slack && $x1 >= $width - $slack && $y1 >= $height - $slack} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers [$layer getName]
    }
  }
  if {[llength $open_layers]} {
    error "$lef leaves route-over area on [join $open_layers {, }]"
  }

  # The origin is added, because the abstract writer leaves it to the default.
  if {![regexp -line {^\s*ORIGIN\s} $text]} {
    regsub -line {^(\s*FOREIGN\s.*)$} $text "\\1\n  ORIGIN 0 0 ;" text
  }

  # A supply port is added at every M7 strap end on the north and south edges
  # that has none, because the abstract writer copies only the supply pins of
  # the database. Nothing lies above M7, and the top grid meets the block only
  # at these ends.
  set feed    [dbu 1.0]
  set summary {}
  foreach {net_name use} {VDD POWER VSS GROUND} {

    # Strap ends in um
    set ends {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $feed}] [expr {[$die yMax] - $feed}] [$die yMax]] {
          if {[$box yMin] <= $y0 && [$box yMax] >= $y1} {
            lappend ends [list [um [$box xMin]] [um $y0] [um [$box xMax]] [um $y1]]
          }
        }
      }
    }
    if {![llength $ends]} {
      error "$net_name has no M7 strap reaching the north or south edge"
    }

    # Ports already in the abstract
    set body ""
    if {[regexp -indices -line "^\\s*PIN\\s+$net_name\\s*\$" $text start]} {
      set from [lindex $start 1]
      set body [string range $text $from [string first "END $net_name\n" $text $from]]
    }
    set rects [lef_rects $body M7]

    # Missing ports
    set ports ""
    set added 0
    foreach end $ends {
      lassign $end x0 y0 x1 y1
      set found 0
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 <= $x0 + $slack && $rx1 >= $x1 - $slack && $ry0 <= $y1 && $ry1 >= $y0 &&
            ($ry0 <= $slack || $ry1 >= $height - $slack)} {
          set found 1
        }
      }
      if {!$found} {
        append ports "    PORT\n      LAYER M7 ;\n        RECT  [format {%.3f %.3f %.3f %.3f} $x0 $y0 $x1 $y1] ;\n    END\n"
        incr added
      }
    }
    if {$body eq "" && $added} {
      set pin "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n$ports  END $net_name\n"
      set text [string replace $text [lindex $obs_start 0] [lindex $obs_start 0] "$pin "]
      regexp -indices -line {^[ \t]*OBS[ \t]*$} $text obs_start
    } elseif {$added} {
      set at [string first "  END $net_name\n" $text]
      set text [string replace $text $at $at "$ports "]
      regexp -indices -line {^[ \t]*OBS[ \t]*$} $text obs_start
    }
    lappend summary "$net_name [llength $ends] strap ends, $added added"
  }
  write_text $lef $text

  set pins [regexp -all -line {^\s*PIN\s} $text]
  puts "views: $lef: [format %.3f $width] by [format %.3f $height] um at 0 0, $pins pins, M1 to M7 blocked over the die"
  puts "views: $lef: M7 supply pins, [join $summary {; }]"

  # Netlist for LVS
  # Decap cells are kept because they hold transistors. Fillers, taps and end
  # caps hold no device and leave the netlist, as in the final netlist.
  set lvs_netlist   $view_dir/mpv_lvs.v
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} && ![string match DECAP* [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $physical_only $lvs_netlist

  set supplies [concat [supply_names POWER] [supply_names GROUND]]
  set header   [string range [read_text $lvs_netlist] 0 200000]
  foreach name $supplies {
    if {![regexp -line "^\\s*inout\\s+$name\\s*;" $header]} {
      error "$lvs_netlist has no supply port $name"
    }
  }
  puts "views: $lvs_netlist written with supply ports $supplies"
}

# ----------------------------------------------------------------------------
# Timing views of one corner
# ----------------------------------------------------------------------------

if {$view_set eq "timing"} {

  # Corner libraries
  # Only one corner is loaded in a session. With several loaded, the fast
  # view took the slow clock-to-output and hid hold misses at the top.
  set libraries [dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]
  define_corners $corner
  foreach lib $::env($libraries) {
    read_liberty -corner $corner $lib
  }

  # Constraints for the model
  # write_timing_model counts the port driver into every arc, so the model
  # is built from a copy of the SDC without set_driving_cell.
  set model_sdc $view_dir/mpv_func_model_$corner.sdc
  set text [read_text $::env(SDC_FUNC)]
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  write_text $model_sdc $text
  set ::env(SDC_FUNC) $model_sdc
  set ::clock_tree_built 1
  read_constraints

  # Parasitics
  # Every corner is extracted with the kit's one set of rules, and the slow,
  # typical and fast SPEF carry the same figures.
  set spef $view_dir/mpv_$corner.spef
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef  $spef

  # Liberty timing model
  # The model is written before any timing report. After a full timing update
  # in the same session the writer gave clock-to-output arcs about 7 ps slower
  # at the typical corner.
  set model_lib $view_dir/mpv_$corner.lib
  write_timing_model -scene $corner -library_name mpv_$corner -cell_name mpv $model_lib

  # The supply ports become supply pins at the corner's voltage, because the
  # writer leaves them as data inputs. The cell takes the die's area.
  set text [read_text $model_lib]
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "$model_lib has no nom_voltage"
  }
  set maps ""
  foreach {type pg_type volts} [list POWER primary_power $voltage GROUND primary_ground 0] {
    foreach name [supply_names $type] {
      set count [regsub "pin\\(\"$name\"\\) \[\{\]\[^\{\}\]*\[\}\]" $text \
        "pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    \}" text]
      if {$count != 1} {
        error "$model_lib: $count pins $name, expected one"
      }
      append maps "  voltage_map ($name, $volts);\n"
    }
  }
  regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n$maps" text
  if {[regsub -line {^(\s*)area\s*:\s*[0-9.]+\s*;?\s*$} $text "\\1area : [format %.3f [expr {[um [$die dx]] * [um [$die dy]]}]];" text] != 1} {
    error "$model_lib: no single cell area"
  }
  write_text $model_lib $text
  puts "views: $model_lib and mpv_$corner.spef written"

  # Model against the block
  # The parasitics are read again because a report after the model writer
  # timed the output path about 0.6 ps faster than a fresh one.
  read_spef $spef
  set input  in_tvalid
  set output res_tvalid
  set clock  clk_core
  lassign [net_caps $output] output_load output_wire output_total

  set model(setup)  [table_at [model_table $text $input $clock setup_rising rise_constraint] 0]
  set model(hold)   [table_at [model_table $text $input $clock hold_rising rise_constraint] 0]
  set model(output) [table_at [model_table $text $output $clock rising_edge cell_rise] $output_load]

  # The block is timed with and without derates, because write_timing_model
  # leaves the SDC's derates out of the model.
  set rows  {}
  set notes {}
  foreach derate {with without} {
    if {$derate eq "without"} {
      unset_timing_derate
    }
    lassign [input_figure $input max] setup setup_path
    lassign [input_figure $input min] hold hold_path

    # Latest output arrival
    set arrival ""
    foreach path_end [port_paths -rise_to $output max] {
      set figure [sta::time_sta_ui [$path_end data_arrival_time]]
      if {$arrival eq "" || $figure > $arrival} {
        set arrival $figure
        set start   [get_full_name [get_property $path_end startpoint]]
      }
    }

    lappend rows [list "$input setup_rising $clock, rise, block $derate derates" $model(setup) $setup]
    lappend rows [list "$input hold_rising $clock, rise, block $derate derates" $model(hold) $hold]
    lappend rows [list "$output rising_edge $clock, rise at [format %.2f $output_load] fF, block $derate derates" $model(output) $arrival]
    lappend notes "$derate derates, setup: $setup_path" "$derate derates, hold: $hold_path" "$derate derates, output: from $start"
  }

  # Clock pin capacitance
  foreach clock_port {clk_core clk_noc} {
    if {![regexp "pin\\(\"$clock_port\"\\) \[\{\]\[^\{\]*capacitance\\s*:\\s*(\[0-9.\]+)" $text -> model_cap]} {
      error "the model gives no capacitance for $clock_port"
    }
    lassign [net_caps $clock_port] pin_cap wire_cap total_cap
    lappend rows [list "$clock_port capacitance (fF), block total of pins and wire" $model_cap $total_cap]
    lappend notes "$clock_port: pins [format %.2f $pin_cap] fF, wire [format %.2f $wire_cap] fF"
  }

  # Model check report
  set channel [open $view_dir/model_check_$corner.txt w]
  puts $channel "Timing model against the block's own timing, $corner corner"
  puts $channel "model: [file tail $model_lib]; block: final.odb with mpv_$corner.spef and mpv_func_model_$corner.sdc"
  puts $channel "write_timing_model leaves the SDC's timing derates out of the model. The rows without derates"
  puts $channel "show how closely the model follows the block; the rows with derates give the block's own report."
  puts $channel "A top's late derate scales the model's clock-to-output arc; its setup and hold arcs take a"
  puts $channel "derate only where the top derates cell checks."
  puts $channel "The output arc is read at the SDC load on the port; the port's net adds [format %.2f $output_wire] fF of wire."
  puts $channel ""
  puts $channel [format "%-72s %10s %10s %10s" item model block difference]
  foreach row $rows {
    lassign $row item model_value block_value
    set difference [expr {round(100 * ($model_value - $block_value)) / 100.0}]
    puts $channel [format "%-72s %10.2f %10.2f %+10.2f" $item $model_value $block_value $difference]
  }
  puts $channel ""
  puts $channel "Block paths"
  foreach note $notes {
    puts $channel "  $note"
  }
  close $channel
  foreach row $rows {
    lassign $row item model_value block_value
    puts [format "views: %s model check: %s: model %.2f, block %.2f" $corner $item $model_value $block_value]
  }

  # Model read-back
  # The copy is read under another library name, because the model writer
  # left its own library in the session.
  set copy $view_dir/mpv_${corner}_read_back.lib
  write_text $copy [regsub {^library \(mpv_} $text {library (read_back_mpv_}]
  read_liberty $copy
  file delete $copy
  set ports [get_lib_pins -quiet read_back_mpv_$corner/mpv/*]
  foreach name [concat [supply_names POWER] [supply_names GROUND]] {
    if {[get_lib_pins -quiet read_back_mpv_$corner/mpv/$name] ne ""} {
      error "$model_lib reads back with $name as a signal pin"
    }
  }
  if {![llength $ports]} {
    error "$model_lib reads back with no pins"
  }
  puts "views: $model_lib reads back with [llength $ports] signal pins and buses"
}

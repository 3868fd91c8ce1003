# ----------------------------------------------------------------------------
# hold_classes.tcl  Hold misses after the tree, by path class
# ----------------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/hold_classes.tcl, from the project's
# root with the flow's environment (flow/config.mk) and BUILD_DIR at a build
# whose 5_1_cts.odb is read. Placement parasitics, both modes' functional
# constraints, fast corner, before any hold repair: each endpoint under zero
# is counted by where its worst path starts (input port, register, SRAM),
# the pin it ends on and whether both ends hang on one clock leaf.

source flow/route_setup.tcl

load_route_stage 5_1_cts
set ::clock_tree_built 1
read_constraints
set_repair_cells
estimate_parasitics -placement

proc clock_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# Top-level ports have no instance in the database
proc db_instance {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return NULL
  }
  return [sta::sta_to_db_inst [$pin instance]]
}

proc end_class {master pin} {
  regsub {\[.*} $pin {} pin
  if {$master eq ""} {
    return "output port"
  } elseif {[string match fakeram* $master]} {
    return "SRAM $pin"
  } elseif {$pin eq "SI"} {
    return "register SI"
  }
  return "register $pin"
}

set paths [find_timing_paths -path_delay min -corner fast -slack_max 0 \
             -group_path_count 100000 -endpoint_path_count 1]
set classes [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set slack [get_property $path slack]
  set start_inst [db_instance $start]
  set end_inst   [db_instance $end]
  if {$start_inst eq "NULL"} {
    set from "input port"
  } elseif {[string match fakeram* [[$start_inst getMaster] getName]]} {
    set from "SRAM"
  } else {
    set from "register"
  }
  set to [end_class [expr {$end_inst eq "NULL" ? "" : [[$end_inst getMaster] getName]}] \
            [lindex [split [get_full_name $end] /] end]]
  set leaf "-"
  if {$start_inst ne "NULL" && $end_inst ne "NULL"} {
    set leaf [expr {[clock_leaf $start_inst] eq [clock_leaf $end_inst] ? "same leaf" : "other leaf"}]
  }
  set key [list $from $to $leaf]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 0.0 0.0]
  }
  lassign [dict get $classes $key] count total worst
  dict set classes $key [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
}

puts "hold: [llength $paths] endpoints under 0 ps at FF after the tree, before repair"
puts [format "%-12s %-18s %-11s %6s %9s %9s" from to leaves ends mean_ps worst_ps]
foreach key [lsort [dict keys $classes]] {
  lassign [dict get $classes $key] count total worst
  lassign $key from to leaf
  puts [format "%-12s %-18s %-11s %6d %9.1f %9.1f" $from $to $leaf $count [expr {$total / $count}] $worst]
}

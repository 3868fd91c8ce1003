# ----------------------------------------------------------------------------
# layout_picture.tcl  Placement picture by unit with macros and grid
# ----------------------------------------------------------------------------

# Run in the GUI, which alone can highlight and label:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui \
#     scripts/layout_picture.tcl
# with PICTURE_ODB and PICTURE_PNG set, and PICTURE_WIDTH in pixels.

read_db $::env(PICTURE_ODB)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Highlight group, legend text and legend colour of each unit. The GUI's
# sixteen highlight colours are fixed; groups 6 and 9 are the same purple.
set units {
  stage0  4  "ring stage 0"   #f90a0a
  stage1  8  "ring stage 1"   #f6a50e
  stage2  1  "ring stage 2"   #f4f413
  stage3  12 "ring stage 3"   #f7bcc9
  ingress 2  "ingress"        #0bf9f9
  merge   3  "merge"          #f80bf8
  select  0  "select"         #0af90a
  result  7  "result"         #3c3cff
  queue   13 "queue control"  #8f4d1f
  rest    11 "other logic"    #0b8282
}

# Unit from a cell's name
proc named_unit {name} {
  set path [split [string map {\\ {}} $name] .]
  if {[llength $path] < 2} {
    return ""
  }
  lassign $path top second
  switch -- $top {
    u_ring {
      if {[regexp {^g_stage\[(\d+)\]$} $second -> stage]} {
        return stage$stage
      }
      return rest
    }
    u_ingress - u_merge - u_select - u_result {
      return [string range $top 2 end]
    }
    u_queue_ctrl {
      return queue
    }
  }
  return rest
}

proc is_logic {master} {
  return [expr {!([$master isBlock] || [$master isFiller] || [$master isEndCap] ||
                  [$master getType] eq "CORE_WELLTAP")}]
}

# Named cells
set queue {}
set unnamed {}
foreach inst [$block getInsts] {
  if {![is_logic [$inst getMaster]]} {
    continue
  }
  set unit [named_unit [$inst getName]]
  if {$unit eq ""} {
    lappend unnamed $inst
  } else {
    set unit_of([$inst getId]) $unit
    lappend queue $inst
  }
}

# Synthesis is flat, so only registers and clock gates keep their unit's
# name. A numbered gate goes with the nearest named cell of its fan-out,
# found by a walk back through fan-in cones that stops at sequential cells.
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  set unit $unit_of([$inst getId])
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [info exists walked([$net getId])]} {
      continue
    }
    set walked([$net getId]) 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      if {[info exists unit_of([$cell getId])] || ![is_logic [$cell getMaster]]
          || [[$cell getMaster] isSequential]} {
        continue
      }
      set unit_of([$cell getId]) $unit
      lappend queue $cell
    }
  }
}

# Gates outside every cone, such as those that feed only ports or macros,
# take the unit of a neighbour. Clock, reset and scan enable nets are
# skipped by their fanout.
set left {}
foreach inst $unnamed {
  if {![info exists unit_of([$inst getId])]} {
    lappend left $inst
  }
}
while {[llength $left]} {
  set still {}
  foreach inst $left {
    set found ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set id [[$other getInst] getId]
        if {[info exists unit_of($id)]} {
          set found $unit_of($id)
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      lappend still $inst
    } else {
      set unit_of([$inst getId]) $found
    }
  }
  if {[llength $still] == [llength $left]} {
    foreach inst $still {
      set unit_of([$inst getId]) rest
    }
    break
  }
  set left $still
}

# Highlights
foreach {unit group text colour} $units {
  set count($unit) 0
  set group_of($unit) $group
}
foreach inst [$block getInsts] {
  if {[info exists unit_of([$inst getId])]} {
    set unit $unit_of([$inst getId])
    gui::highlight_inst [$inst getName] $group_of($unit)
    incr count($unit)
  }
}
foreach {unit group text colour} $units {
  puts [format "picture: %-14s %6d cells" $text $count($unit)]
}

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------

# Grid layers only
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
    gui::set_display_controls "Layers/[$layer getName]" visible [expr {[$layer getName] in {M6 M7}}]
  }
}

# Hidden objects
foreach control {
  Instances/Physical/Endcap Instances/Physical/Welltap Instances/Physical/Tie\ high/low
  Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Misc/Regions
  Blockages/Placement Blockages/Routing Nets/Signal Nets/Clock Shape\ Types/Pins
} {
  gui::set_display_controls $control visible false
}

# See-through straps
gui::set_display_controls Layers/M7 color "#d0d0d050"
gui::set_display_controls Layers/M6 color "#80b0ff50"

# Macros and their names
# A label prints on one line only, so each name is split over two.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  gui::highlight_inst [$inst getName] 14
  set box   [$inst getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
  set words [split [regsub {^u_} [lindex [split [$inst getName] .] 0] {}] _]
  add_label -position [list $x [expr {$y + 1.5}]] -anchor center -color white -size 10 [join [lrange $words 0 end-1]]
  add_label -position [list $x [expr {$y - 1.5}]] -anchor center -color white -size 10 [lindex $words end]
}

# ----------------------------------------------------------------------------
# Legend and picture
# ----------------------------------------------------------------------------

# Legend under the die
set die_x0 [expr {[$die xMin] / $micron}]
set die_y0 [expr {[$die yMin] / $micron}]
set die_x1 [expr {[$die xMax] / $micron}]
set die_y1 [expr {[$die yMax] / $micron}]
set legend {}
foreach {unit group text colour} $units {
  lappend legend $text $colour
}
lappend legend macro #a070e0 "M7 strap" #d0d0d0 "M6 strap" #80b0ff
set column [expr {($die_x1 - $die_x0) / 7.0}]
set entry 0
foreach {text colour} $legend {
  set x [expr {$die_x0 + 2 + ($entry % 7) * $column}]
  set y [expr {$die_y0 - 5 - ($entry / 7) * 6}]
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 11 "\u25a0 $text"
  incr entry
}

# Picture
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
file mkdir [file dirname $::env(PICTURE_PNG)]
save_image -area [list [expr {$die_x0 - 2}] [expr {$die_y0 - 15}] [expr {$die_x1 + 2}] [expr {$die_y1 + 2}]] \
  -width $width [file normalize $::env(PICTURE_PNG)]
puts "picture: $::env(PICTURE_PNG)"

# ----------------------------------------------------------------------------
# regions.tcl  Placement regions that hold a unit with its logic cone
# ----------------------------------------------------------------------------

# Synthesis is flat, so only the registers and clock gates keep their unit's
# name; the gates between them are numbered. A unit's members are therefore
# its named cells and the combinational fan-in cone of those cells, traced
# back to the first sequential cell, macro or named cell. A cell already in a
# group stays in it, so that regions made one after another do not overlap.
proc cone_members {seeds} {
  set block   [ord::get_db_block]
  set members [dict create]
  set queue   {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $seeds {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        lappend queue $inst
        break
      }
    }
  }
  set named [llength $queue]
  if {$named == 0} {
    error "regions: no cell matches $seeds"
  }

  # Each net is walked once: clock, reset and scan enable nets reach
  # thousands of members and have no combinational driver in the cone.
  while {[llength $queue]} {
    set inst  [lindex $queue end]
    set queue [lrange $queue 0 end-1]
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
        set cell   [$driver getInst]
        set master [$cell getMaster]
        if {[dict exists $members [$cell getName]] || ![string match {_*} [$cell getName]]
            || [$cell getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]} {
          continue
        }
        dict set members [$cell getName] $cell
        lappend queue $cell
      }
    }
  }
  return [list $named [dict values $members]]
}

# An exclusive region of boxes in um, {x0 y0 x1 y1 ...}, with the unit's
# members as its group. The placer keeps the members inside and every other
# cell outside.
proc cone_region {name seeds boxes} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  set box_area 0.0
  foreach {x0 y0 x1 y1} $boxes {
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]

  lassign [cone_members $seeds] named members
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "regions: %-6s %6d cells (%d named), %7.1f um2 in %7.1f um2, %.1f%%" \
    $name [llength $members] $named $area $box_area [expr {100.0 * $area / $box_area}]]
}

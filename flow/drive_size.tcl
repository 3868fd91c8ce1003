# ----------------------------------------------------------------------------
# drive_size.tcl  Drivers sized up ahead of electrical repair
# ----------------------------------------------------------------------------

# repair_design mends a slew or capacitance miss with a chain of about three
# buffers (3,409 buffers on 1,069 nets after placement, run S11.1), where
# most of those nets need only a stronger driver: the ring's hops behind x1
# scan flops and NOR2x1 gates. Each driver of a net that misses the limit,
# with repair's 10% margin, is tried at the larger sizes of its own cell, in
# order of area, and keeps the first that brings every pin of the net within
# the limit. Otherwise it keeps its size and is left to repair_design.

proc drive_sizes {master} {
  if {![regexp {^(.+)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(\w+)$} $master -> base drive fast flavour]} {
    return {}
  }
  set allowed $::env(REPAIR_FLOP_CELLS)
  set sizes {}
  foreach candidate [[ord::get_db] getLibs] {
    foreach cell [$candidate getMasters] {
      set name [$cell getName]
      if {$name eq $master || ![regexp "^${base}x(\\d+(?:p\\d+)?)f?_ASAP7_75t_${flavour}\$" $name -> size]} {
        continue
      }
      set dont_use 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name] && [lsearch -exact $allowed $name] < 0} {
          set dont_use 1
        }
      }
      if {!$dont_use && [$cell getWidth] > [[[ord::get_db] findMaster $master] getWidth]} {
        lappend sizes [list [$cell getWidth] $name]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
}

proc size_drivers_for_slew {slew_limit} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set_max_transition $slew_limit [current_design]

  # Nets with a slew or capacitance miss, by their driving instance
  set drivers [dict create]
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    set failed [catch {report_check_types $check -violators -corner slow -format end} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error "drive: report_check_types $check failed: $message"
    }
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $text] {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $pin]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      # Clock nets belong to the tree
      set clock 0
      foreach candidate [[$iterm getNet] getITerms] {
        if {[[$candidate getMTerm] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        continue
      }
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set inst [$candidate getInst]
          if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]
              && ![regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
            dict set drivers [$inst getName] [list $inst [[$iterm getNet] getName]]
          }
        }
      }
    }
  }

  set sized     0
  set missed    0
  set unmatched 0
  dict for {name entry} $drivers {
    lassign $entry inst net_name
    set master [[$inst getMaster] getName]
    set net    [get_nets -quiet $net_name]
    if {$net eq ""} {
      incr unmatched
      continue
    }
    set fixed 0
    foreach size [drive_sizes $master] {
      $inst swapMaster [$db findMaster $size]
      if {[slew_within $net $slew_limit]} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      incr sized
    } else {
      $inst swapMaster [$db findMaster $master]
      incr missed
    }
  }
  set_max_transition 320 [current_design]
  return [list [dict size $drivers] $sized $missed $unmatched]
}

# Slew of every pin of a net within the limit. A larger size also has the
# larger capacitance limit, and repair_design mends any miss left.
proc slew_within {net slew_limit} {
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_limit} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# repair_cells.tcl  Repair cells by stage, kind and cause
# ----------------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/repair_cells.tcl, with BUILD_DIR set
# to a build's mpv folder. Reads each stage's database and prints, for each,
# the placed cells by kind (fill, decap and tap left out, as in signoff's
# placed-cell count), then for the last database the hold buffers by the pin
# class that their chains end on and the wire and slew buffers by the cell
# that drives their chain. A missing database fails the run.

set stages {3_1_gpl 3_4_dpl 5_1_cts 5_2_post_cts 6_1_groute 6_2_droute final}
set kinds  {hold wire load_slew rebuffer max_length split clkbuf clkload delaybuf input output}
set repair {^(hold|wire|load_slew|rebuffer|max_length|split)}

proc kind_of {name} {
  foreach kind $::kinds {
    if {[string match $kind* $name]} {
      return $kind
    }
  }
  return synthesized
}

proc placed {inst} {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    return 0
  }
  return 1
}

proc sum_kinds {counts args} {
  set sum 0
  foreach kind $args {
    if {[dict exists $counts $kind]} {
      incr sum [dict get $counts $kind]
    }
  }
  return $sum
}

# Cells by kind at each stage
puts [format "%-14s %7s %6s %6s %6s %6s %6s %6s %7s" stage placed hold wire slew other clock ports synth]
foreach stage $stages {
  set path $::env(BUILD_DIR)/$stage.odb
  if {![file exists $path]} {
    error "repair_cells: $path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set counts [dict create]
  set total 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {![placed $inst]} {
      continue
    }
    incr total
    dict incr counts [kind_of [$inst getName]]
  }
  puts [format "%-14s %7d %6d %6d %6d %6d %6d %6d %7d" $stage $total \
    [sum_kinds $counts hold] [sum_kinds $counts wire] [sum_kinds $counts load_slew] \
    [sum_kinds $counts rebuffer max_length split delaybuf] [sum_kinds $counts clkbuf clkload] \
    [sum_kinds $counts input output] [sum_kinds $counts synthesized]]
  if {$stage ne "final"} {
    odb::dbDatabase_destroy $db
  }
}
set block [[$db getChip] getBlock]

# Hold buffer chains by the pin class they end on
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [list [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName]]
  }
  return $sinks
}

proc pin_class {master pin} {
  if {$master eq "port"} {
    return "output port"
  } elseif {[string match fakeram* $master]} {
    regsub {\[.*} $pin {} pin
    return "SRAM $pin"
  } elseif {$pin eq "SI"} {
    return "scan input (SI)"
  } elseif {[string match SDF* $master] || [string match *DFF* $master]} {
    return "register $pin"
  }
  return "gate input"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set hold_classes [dict create]
set hold_heads 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set net    [input_net $inst]
  set driver [driver_of $net]
  if {$driver ne "" && [string match hold* [$driver getName]]} {
    continue
  }
  incr hold_heads
  set source [expr {$driver eq "" ? "input port" : ([string match fakeram* [[$driver getMaster] getName]] ? "SRAM" : "cell")}]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach sink [chain_sinks [$output getNet]] {
        dict incr hold_classes "from $source to [pin_class {*}$sink]"
      }
    }
  }
}
puts "\nhold buffer chains: $hold_heads, sink pins by class"
dict for {class count} $hold_classes {
  puts [format "  %-40s %6d" $class $count]
}

# Wire and slew buffers by the cell that drives their chain
set wire_classes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(wire|load_slew|rebuffer|max_length|split)} [$inst getName]]} {
    continue
  }
  set net [input_net $inst]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp $repair [$driver getName]]} {
      break
    }
    set net [input_net $driver]
  }
  if {$driver eq ""} {
    set class "input port"
  } else {
    regsub {_ASAP7_75t_\w+$} [[$driver getMaster] getName] {} class
    if {[string match SDF* $class]} {
      set class "scan flop $class"
    }
  }
  dict incr wire_classes $class
}
puts "\nwire and slew buffers by the driver of their chain"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $wire_classes] {
  if {$count >= 20} {
    puts [format "  %-40s %6d" $class $count]
  } else {
    dict incr small small $count
  }
}
if {[info exists small]} {
  puts [format "  %-40s %6d" "drivers with fewer than 20 each" [dict get $small small]]
}

# ----------------------------------------------------------------------------
# cts.tcl  Clock trees with the SRAM clock buffers
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

load_route_stage 3_4_dpl
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set block        [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_L
set sram_buffer  BUFx24_ASAP7_75t_L

# ----------------------------------------------------------------------------
# SRAM clock pins off the net
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, clocked well
# apart from the registers. Their clock pins leave clk_core here and get
# their own buffers on the register tree once it is built.
set sram_clock_pins {}
foreach inst [macro_instances] {
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk_core"} {
    error "[$inst getName]/clk is not on clk_core"
  }
  $iterm disconnect
  lappend sram_clock_pins $iterm
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# A tree of BUFx12 with clock wires estimated on M5. The root nets keep the
# default rule, because repair_timing stops with ODB-0445 on a tree built
# with one. Dummy loads are left out, since the tree builder finds no
# physical master for its INVx3 load (CTS-0118).
configure_cts_characterization -max_slew 60e-12
clock_tree_synthesis \
  -root_buf                      $clock_buffer \
  -buf_list                      $clock_buffer \
  -sink_clustering_enable \
  -macro_clustering_max_diameter 40 \
  -distance_between_buffers      40 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr                     none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock buffers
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

# Candidate taps: nets of the free-running clk_core tree, by driver output
proc tree_taps {} {
  set taps {}
  foreach net [sta::find_all_clk_nets] {
    if {[tree_source $net] ne "clk_core"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] found x y
        lappend taps [list $net $pin_name [slow_arrival $pin_name] [um $x] [um $y]]
      }
    }
  }
  return $taps
}

# The tap whose arrival plus the buffer delay lands nearest the target.
# Distance counts a little, for the wire to the buffer. Taps within 30 um
# are taken first, then within 60 um, and farther ones only when there is
# nothing nearer, since a long wire from a tap slows the edges at the
# tap's own registers.
proc best_tap {taps x y target buffer_delay} {
  foreach reach {30 60 1000} {
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net pin_name arrival tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance > $reach} {
        continue
      }
      set cost [expr {abs($arrival + $buffer_delay - $target) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "no clk_core tap found for the SRAM clock buffer at $x $y"
}

lassign [::clock_arrival::measure clk_core] name pins means
# The SRAM pins aim 10 ps ahead of the register mean: their inputs need
# 50 ps of hold at every corner, and their read data has a full cycle.
set target [expr {1e12 * [dict get $means slow] - 10.0}]
set taps   [tree_taps]
puts [format "clock: %d free-running clk_core taps, register mean %.1f ps at slow" [llength $taps] $target]

# Each buffer stands just outside the halo, level with the pin, on the
# side that the pin faces
set buffer_master [[ord::get_db] findMaster $sram_buffer]
set halo          2.16
set sram_buffers  {}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[um [$box xMin]] - $halo - [um [$buffer_master getWidth]]}]
  } else {
    set x [expr {[um [$box xMax]] + $halo}]
  }
  set y [um $pin_y]

  set name   "[$inst getName]_clock_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net    [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  set tap [best_tap $taps $x $y $target 45.0]
  [$buffer findITerm A] connect [lindex $tap 0]
  lappend sram_buffers $buffer $iterm
}
estimate_parasitics -placement

# Second pass with each buffer's own delay, measured on the first
set channel [open $report_dir/sram_clock_buffers.txt w]
puts $channel [format "%-36s %-28s %9s %9s %9s" buffer tap tap_ps delay_ps offset_ps]
foreach {buffer iterm} $sram_buffers {
  set name  [$buffer getName]
  set delay [expr {[slow_arrival $name/Y] - [slow_arrival $name/A]}]
  set tap   [best_tap $taps [um [lindex [$buffer getLocation] 0]] [um [lindex [$buffer getLocation] 1]] $target $delay]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $tap 0]
}
estimate_parasitics -placement
foreach {buffer iterm} $sram_buffers {
  set name     [$buffer getName]
  set pin_name "[[$iterm getInst] getName]/clk"
  set tap_net  [[[$buffer findITerm A] getNet] getName]
  set arrival  [slow_arrival $name/A]
  puts $channel [format "%-36s %-28s %9.1f %9.1f %+9.1f" $name $tap_net $arrival \
    [expr {[slow_arrival $pin_name] - $arrival}] [expr {[slow_arrival $pin_name] - $target}]]
}
close $channel

# Long wires from the taps to the SRAM buffers and across the wall get
# repeaters for the 60 ps slew limit.
repair_clock_nets -max_wire_length 50

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement

report_clock_tree 5_1_cts
save_stage 5_1_cts

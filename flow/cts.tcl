# ----------------------------------------------------------------------------
# cts.tcl  Clock trees with the SRAM clock buffers
# ----------------------------------------------------------------------------

source flow/route_setup.tcl
source flow/clock_taps.tcl

load_route_stage 3_4_dpl
read_constraints
set_repair_cells

set block        [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_L

# The leaf buffers drive about ten flops each (841 of the 997 tree buffers
# of run S10.1), and a BUFx12 there spends 1.43 units of internal energy a
# toggle against 0.77 for a BUFx6f with the same input capacitance. The
# trunk keeps BUFx12.
set leaf_buffer  $::env(CTS_LEAF_BUFFER)

# ----------------------------------------------------------------------------
# Clock gates beside their sinks
# ----------------------------------------------------------------------------

# The tree builder starts a gated branch at its gate, so a gate that the
# placer left beside its enable logic drags the whole branch across the die
# (the compare gate's leaf buffers were driven from 40 um away across node
# queue 0, run S4.13). Each register bank's gate moves to the centre of its
# sinks before the tree is built.
proc gate_sinks {gate} {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set sram_gates {}
foreach inst [macro_instances] {
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  lappend sram_gates $gate $inst
}

# The wrapper's ICGx1 gives 65 ps edges into a branch of 250 registers'
# buffers, so register gates are taken in x4 and SRAM gates in x8.
set register_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gate_master     [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $sram_gates} {
    continue
  }
  set sinks [gate_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $gate setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
  $gate swapMaster $register_gate_master
  incr moved
}
puts "clock: $moved register clock gates moved to their sinks"

# ----------------------------------------------------------------------------
# SRAM clock gates off the net
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, clocked well
# apart from the registers. The clock gate in front of each SRAM leaves
# clk_core here and is hung on the register tree once it is built.
set sram_clock_pins {}
foreach {gate inst} $sram_gates {
  set iterm [$gate findITerm CLK]
  if {[[$iterm getNet] getName] ne "clk_core"} {
    error "[$gate getName]/CLK is not on clk_core"
  }
  $iterm disconnect
  lappend sram_clock_pins $iterm
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# A tree of BUFx12 with leaf buffers of CTS_LEAF_BUFFER, clock wires
# estimated on M5. The root nets keep the
# default rule, because repair_timing stops with ODB-0445 on a tree built
# with one. Dummy loads are left out, since the tree builder finds no
# physical master for its INVx3 load (CTS-0118).
configure_cts_characterization -max_slew 60e-12
clock_tree_synthesis \
  -root_buf                      $clock_buffer \
  -buf_list                      $clock_buffer \
  -sink_clustering_buffer        $leaf_buffer \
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

lassign [::clock_arrival::measure clk_core] name pins means
# The SRAM pins aim 10 ps ahead of the register mean: their inputs need
# 50 ps of hold at every corner, and their read data has a full cycle.
set target [expr {1e12 * [dict get $means slow] - 10.0}]
set taps   [tree_taps]
puts [format "clock: %d free-running clk_core taps, register mean %.1f ps at slow" [llength $taps] $target]

# Each SRAM clock gate stands just outside the halo, level with the macro's
# clock pin, on the side that the pin faces
set gate_master $sram_gate_master
set halo        2.16
set sram_gate_pins {}
foreach {gate inst} $sram_gates {
  set iterm [$inst findITerm clk]
  set box  [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[um [$box xMin]] - $halo - [um [$gate_master getWidth]]}]
  } else {
    set x [expr {[um [$box xMax]] + $halo}]
  }
  set y [um $pin_y]

  $gate swapMaster $gate_master
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK

  set tap [best_tap $taps $x $y $target 60.0]
  [$gate findITerm CLK] connect [lindex $tap 0]
  lappend sram_gate_pins $gate $iterm
}
estimate_parasitics -placement

# Second pass with each gate's own delay, measured on the first
set channel [open $report_dir/sram_clock_gates.txt w]
puts $channel [format "%-36s %-28s %9s %9s %9s" gate tap tap_ps delay_ps offset_ps]
foreach {gate iterm} $sram_gate_pins {
  set name  [$gate getName]
  set delay [expr {[slow_arrival $name/GCLK] - [slow_arrival $name/CLK]}]
  set tap   [best_tap $taps [um [lindex [$gate getLocation] 0]] [um [lindex [$gate getLocation] 1]] $target $delay]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $tap 0]
}
estimate_parasitics -placement
foreach {gate iterm} $sram_gate_pins {
  set name     [$gate getName]
  set pin_name "[[$iterm getInst] getName]/clk"
  set tap_net  [[[$gate findITerm CLK] getNet] getName]
  set arrival  [slow_arrival $name/CLK]
  puts $channel [format "%-36s %-28s %9.1f %9.1f %+9.1f" $name $tap_net $arrival \
    [expr {[slow_arrival $pin_name] - $arrival}] [expr {[slow_arrival $pin_name] - $target}]]
}
close $channel

# Long wires from the taps to the SRAM gates and across the wall get
# repeaters for the 60 ps slew limit.
repair_clock_nets -max_wire_length 50

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The port budgets count from the register mean, so each interface's
# registers must land near it. Port registers on a free-running leaf net
# that lands early (the result registers came 73 ps early, run S4.13) get a
# buffer of their own ahead of them. A clock gate whose port registers land
# late (the ingress skid buffers) is hung on an earlier tap. Each pass
# measures again at the slow corner, until every group is within 20 ps.
set port_set [dict create]
foreach name [port_registers] {
  dict set port_set $name 1
}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaves     [dict create]
  set leaf_sinks [dict create]
  foreach clock {clk_core clk_noc} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    dict for {pin corners} $pins {
      set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
      dict incr leaf_sinks $net_name
      if {![dict exists $port_set [instance_of [get_full_name $pin]]]} {
        continue
      }
      dict lappend leaves $net_name [list $pin [expr {1e12 * ([dict get $corners slow] - $mean)}] $clock]
    }
  }

  # Offsets by leaf net, and by clock gate for the gated leaves
  set late_gates [dict create]
  set gate_sinks [dict create]
  set changed 0
  dict for {net_name entries} $leaves {
    set sum 0.0
    set sinks {}
    foreach entry $entries {
      lassign $entry pin offset clock
      set sum [expr {$sum + $offset}]
      lappend sinks $pin
    }
    set offset [expr {$sum / [llength $entries]}]
    set net    [$block findNet $net_name]
    set gate   ""
    while {1} {
      set driver [clock_driver $net]
      if {$driver eq ""} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate $driver
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$offset < -20.0 && $gate eq ""} {
      set index [incr changed]
      insert_buffer -load_pins $sinks -buffer_cell $clock_buffer \
        -buffer_name port_clock_buffer_${pass}_$index -net_name port_clock_${pass}_$index
      [[sta::sta_to_db_pin [lindex $sinks 0]] getNet] setSigType CLOCK
      puts [format "clock: pass %d, %d port registers on %s at %+.1f ps get a buffer" $pass [llength $sinks] $net_name $offset]
    }
    if {$gate ne ""} {
      dict lappend late_gates [$gate getName] {*}[lrepeat [llength $entries] $offset]
      dict incr gate_sinks [$gate getName] [dict get $leaf_sinks $net_name]
    }
  }

  set taps [tree_taps]
  dict for {gate_name offsets} $late_gates {
    # A gate moves only for a bank of port registers, never for a round
    # stage whose scan chain ends happen to be port registers
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$offset < 20.0 || [llength $offsets] < [dict get $gate_sinks $gate_name] / 2} {
      continue
    }
    set gate    [$block findInst $gate_name]
    set arrival ""
    foreach tap $taps {
      if {[lindex $tap 0] eq [[$gate findITerm CLK] getNet]} {
        set arrival [lindex $tap 2]
      }
    }
    if {$arrival eq ""} {
      continue
    }
    lassign [$gate getLocation] x y
    set tap [best_tap $taps [um $x] [um $y] [expr {$arrival - $offset}] 0.0]
    if {[lindex $tap 0] eq [[$gate findITerm CLK] getNet]} {
      continue
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $tap 0]
    incr changed
    puts [format "clock: pass %d, gate %s with port registers at %+.1f ps moves to tap %s at %.1f ps" \
      $pass $gate_name $offset [[lindex $tap 0] getName] [lindex $tap 2]]
  }
  if {!$changed} {
    break
  }
}

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement

report_clock_tree 5_1_cts
save_stage 5_1_cts

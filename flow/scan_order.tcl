# ----------------------------------------------------------------------------
# scan_order.tcl  Scan chains reordered by clock leaf
# ----------------------------------------------------------------------------

# The chains were stitched at global placement by location alone, before
# any flop had a clock leaf, so most hops joined flops on different leaves
# and hold repair had to make up the skew between them. Each chain keeps its
# flops and its ports. Its flops are taken leaf by leaf, the leaves in the
# order of their median flop along the stitched walk and the flops of a leaf
# by nearest neighbour. On the tree of run S9.1 this cut the hops between
# leaves from 4,921 to 1,191 and the hop wire from 23.3 to 19.8 mm, and the
# scan inputs under 15 ps of hold at FF from 118 to 41.

proc scan_chain_ports {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {1} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_in eq ""} {
      break
    }
    lappend chains [list $scan_in $scan_out]
  }
  return $chains
}

# Scan inputs and the chain's output port behind a net, through buffers
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $iterm
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ne ""} {
          lappend queue $output
        }
      }
    }
  }
  return $sinks
}

# The pin on a flop's output net whose buffers lead to the chain's output
# port
proc port_branch {net scan_out} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $scan_out} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && $output ne "" && [lsearch -exact [scan_sinks $output] $scan_out] >= 0} {
      return $iterm
    }
  }
  return ""
}

proc trace_chain {scan_in scan_out} {
  set members {}
  set net [$scan_in getNet]
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "scan order: [llength $sinks] scan sinks behind net [$net getName]"
    }
    set sink [lindex $sinks 0]
    if {$sink eq $scan_out} {
      return $members
    }
    set inst [$sink getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $members] > 100000} {
      error "scan order: chain from [$scan_in getName] does not end"
    }
  }
}

proc reorder_scan_chains {} {
  set ::scan_left_nets {}
  set moved_hops 0
  set cross_before 0
  set cross_after 0
  set length_total_before 0.0
  set length_total_after 0.0
  set ends [dict create]
  set channel [open $::report_dir/scan_order.txt w]
  puts $channel [format "%-6s %7s %7s %10s %10s %12s %12s" chain flops leaves "leaf hops" "was" "length um" "was"]
  set index 0
  foreach ports [scan_chain_ports] {
    lassign $ports scan_in scan_out
    set members [trace_chain $scan_in $scan_out]
    set head_net [[[lindex $members 0] findITerm SI] getNet]
    set tail_net [[[lindex $members end] findITerm QN] getNet]
    set branch [port_branch $tail_net $scan_out]
    if {$branch eq ""} {
      error "scan order: no branch to [$scan_out getName] on [$tail_net getName]"
    }

    # Leaves in the order of the median position of their flops
    set leaf_flops [dict create]
    set leaf_positions [dict create]
    set position 0
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaf_flops $leaf $inst
      dict lappend leaf_positions $leaf $position
      incr position
    }
    set leaf_rank {}
    dict for {leaf flops} $leaf_flops {
      set positions [dict get $leaf_positions $leaf]
      lappend leaf_rank [list $leaf [lindex $positions [expr {[llength $positions] / 2}]]]
    }
    set order {}
    lassign [[lindex $members 0] getLocation] x y
    foreach entry [lsort -integer -index 1 $leaf_rank] {
      set flops [dict get $leaf_flops [lindex $entry 0]]
      while {[llength $flops]} {
        set nearest 0
        set best ""
        for {set i 0} {$i < [llength $flops]} {incr i} {
          lassign [[lindex $flops $i] getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $i
          }
        }
        set inst [lindex $flops $nearest]
        set flops [lreplace $flops $nearest $nearest]
        lappend order $inst
        lassign [$inst getLocation] x y
      }
    }

    # Restitch
    set previous_leaf ""
    set hops_before 0
    foreach inst $members {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_before
      }
      set previous_leaf $leaf
    }
    incr cross_before $hops_before
    set previous $head_net
    set previous_leaf ""
    set hops_here 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        lappend ::scan_left_nets [[$si getNet] getName]
        $si disconnect
        $si connect $previous
        incr moved_hops
      }
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_here
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
    }
    incr cross_after $hops_here
    if {$previous ne $tail_net} {
      $branch disconnect
      $branch connect $previous
    }
    set length_before [hop_length $members]
    set length_after  [hop_length $order]
    set length_total_before [expr {$length_total_before + $length_before}]
    set length_total_after  [expr {$length_total_after + $length_after}]
    dict set ends $index [list [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $channel [format "%-6d %7d %7d %10d %10d %12.0f %12.0f" $index [llength $members] [dict size $leaf_flops] \
      $hops_here $hops_before $length_after $length_before]
    incr index
  }
  close $channel
  rewrite_chain_ends $ends
  set removed [remove_idle_buffers $::scan_left_nets]
  puts "scan: [llength [scan_chain_ports]] chains reordered by clock leaf, $moved_hops scan inputs moved, hops between leaves $cross_before before and $cross_after after, $removed idle buffers removed, hop length [format %.0f $length_total_before] um before and [format %.0f $length_total_after] um after"
}

# The stitch stage's chain list with each chain's new first and last flop
proc rewrite_chain_ends {ends} {
  set path $::report_dir/scan_chains.txt
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set channel [open $path w]
  puts $channel [lindex $lines 0]
  foreach line [lrange $lines 1 end] {
    lassign $line index domain length
    lassign [dict get $ends $index] first last
    puts $channel [format "%-6d %-9s %7d  %-50s %s" $index $domain $length $first $last]
  }
  close $channel
}

proc hop_length {members} {
  set total 0
  set previous ""
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      incr total [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return [um $total]
}

# Buffers that drove only scan inputs, which now hang on other nets
proc remove_idle_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  set names [lsort -unique $names]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq "" || [$net getBTermCount] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL" && $input ne ""} {
      lappend names [$input getName]
    }
  }
  return $removed
}

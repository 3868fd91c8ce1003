# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

load_stage 3_1_gpl
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# A flop's domain is the clock port reached by walking back from its CLK
# pin through clock gates, buffers and inverters.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

array set domain_of_net {}
set flops(clk_core) {}
set flops(clk_noc)  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists domain_of_net($clock_net)]} {
    set domain_of_net($clock_net) [clock_port $clock_net]
  }
  set domain $domain_of_net($clock_net)
  if {$domain ni {clk_core clk_noc}} {
    error "scan flop [$inst getName] has no clock port behind its CLK pin"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain climbs north through the west half of its strip and comes back
# south through the east half, since both its pins are on the south edge.
proc strip_order {members} {
  set sorted [lsort -integer -index 1 $members]
  set half   [expr {[llength $sorted] / 2}]
  set west   [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
  set east   [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
  return [concat $west $east]
}

# The clk_core flops are cut into 15 strips of equal count from west to
# east, in the order of their pins on the south edge.
set core_chains 15
set sorted [lsort -integer -index 1 $flops(clk_core)]
set count  [llength $sorted]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list clk_core [strip_order [lrange $sorted $first $last]]]
}

# The clk_noc chain runs from the west bus stage to the east one, in 5 um
# columns walked up and down in turn.
set column_width [dbu 5.0]
set columns {}
foreach member $flops(clk_noc) {
  lappend columns [linsert $member end [expr {[lindex $member 1] / $column_width}]]
}
set noc_order {}
set upward 1
foreach column [lsort -integer -unique [lmap member $columns {lindex $member 3}]] {
  set members [lsearch -all -inline -index 3 -exact $columns $column]
  if {$upward} {
    set members [lsort -integer -index 2 $members]
  } else {
    set members [lsort -integer -decreasing -index 2 $members]
  }
  set upward [expr {!$upward}]
  lappend noc_order {*}$members
}
lappend chains [list clk_noc $noc_order]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set tie_cells {}
set channel [open $report_dir/scan_chains.txt w]
puts $channel [format "%-6s %-9s %7s  %-50s %s" chain domain length first last]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] domain members
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set in_net   [$scan_in getNet]
  if {$in_net eq "NULL" || $in_net eq ""} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # The RTL holds scan_out low through a tie cell, which goes once the
  # port has its chain.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && $old_net ne ""} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_cells [$iterm getInst]
      }
    }
  }
  $scan_out connect $previous

  set first [[lindex $members 0 0] getName]
  set last  [[lindex $members end 0] getName]
  puts $channel [format "%-6d %-9s %7d  %-50s %s" $chain $domain [llength $members] $first $last]
}
close $channel

# Tie cells that now drive nothing go, with their nets
lappend tie_cells [$block findInst scan_tie_low]
foreach inst [lsort -unique $tie_cells] {
  if {$inst eq "NULL" || $inst eq ""} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne ""} {
      incr loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne ""} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

set lengths [lmap chain [lrange $chains 0 end-1] {llength [lindex $chain 1]}]
puts "scan: [llength $chains] chains, clk_core lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], clk_noc [llength $noc_order]"

check_constraints 3_2_scan
connect_supplies
check_supplies 3_2_scan
save_stage 3_2_scan

# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets on the placed database
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl
source scripts/strap_share.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set faults {}

proc verdict {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend ::faults $name
  }
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

# The synthesized cell area comes from the floorplan stage's report, which
# read it from the netlist with the Liberty. Macro and core areas come from
# this database.
set cell_area ""
set report $report_dir/floorplan.txt
if {[file exists $report]} {
  set stream [open $report r]
  regexp {standard-cell area \(Liberty\)\s+([\d.]+)} [read $stream] -> cell_area
  close $stream
}
set macro_area 0.0
foreach inst [macro_instances] {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$cell_area eq ""} {
  verdict utilization 0 "no synthesized area in $report"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($utilization - 46.0) <= 0.5}] \
    [format "%.2f%% of %.1f um2 core, target 46%% within 0.5" $utilization $core_area]
}
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 2.0) < 1e-3}] [format "die %.3f x %.3f um, %.4f:1" [um [$die dx]] [um [$die dy]] $ratio]

# ----------------------------------------------------------------------------
# Macros, orientations and keep-outs
# ----------------------------------------------------------------------------

set halo_x [dbu 2.16]
set halo_y [dbu 1.08]
foreach inst [macro_instances] {
  set box  [$inst getBBox]
  set name [$inst getName]
  verdict "orient $name" [expr {[$inst getOrient] in {R0 R180 MX MY}}] [$inst getOrient]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      incr inside
    }
  }
  verdict "halo $name" [expr {$inside == 0}] "$inside rows inside the 2.16 x 1.08 um keep-out"
}
set short 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} {
    incr short
  }
}
verdict "short rows" [expr {$short == 0}] "$short rows under 14 um"

# ----------------------------------------------------------------------------
# Pins against the pin order file
# ----------------------------------------------------------------------------

set pin_faults {}
foreach line [read_pin_order flow/mpv.pins] {
  lassign $line edge layer from to ports
  set previous ""
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
      lappend pin_faults "$port missing"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend pin_faults "$port has [llength $pins] pins"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne $layer} {
      lappend pin_faults "$port on [[$box getTechLayer] getName], not $layer"
    }
    switch $edge {
      south { set on [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
      north { set on [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
      west  { set on [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
      east  { set on [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    }
    if {!$on} {
      lappend pin_faults "$port not on the $edge edge"
    }
    if {$previous ne "" && $along <= $previous} {
      lappend pin_faults "$port out of order"
    }
    set previous $along
  }
}
verdict "pins" [expr {[llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] {; }] : "every port on its edge, layer and order"}]

# ----------------------------------------------------------------------------
# Scan chains, traced in the database
# ----------------------------------------------------------------------------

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
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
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

# Follows the chain from its input port through SI and QN. A QN net may
# reach the next SI through a tree of buffers that repair put in, so each
# step searches that tree.
proc next_in_chain {net chain} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in {"" NULL}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

proc trace_chain {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  for {set step 0} {$step < 20000} {incr step} {
    set found [next_in_chain $net $chain]
    if {$found eq "port"} {
      return [list $flops done]
    }
    if {[llength $found] != 1} {
      return [list $flops ""]
    }
    set inst [lindex $found 0]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return [list $flops ""]
}

set stitched 0
array set chain_of {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain $chain] flops ended
  set domains {}
  foreach inst $flops {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set chain_of([$inst getName]) $chain
  }
  set expected [expr {$chain == 15 ? "clk_noc" : "clk_core"}]
  incr stitched [llength $flops]
  verdict "chain $chain" [expr {$ended eq "done" && $domains eq [list $expected] && [llength $flops] > 0}] \
    "[llength $flops] flops, domain [join $domains {, }], [expr {$ended eq "done" ? "reaches" : "does not reach"}] scan_out\[$chain\]"
}
set scan_flops 0
set sync_in_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
  if {[string match *sync_stage* [$inst getName]] && [info exists chain_of([$inst getName])]} {
    incr sync_in_chain
  }
}
verdict "chain cover" [expr {$stitched == $scan_flops && $sync_in_chain == 0}] \
  "$stitched of $scan_flops scan flops in chains, $sync_in_chain synchronizer flops in chains"

# ----------------------------------------------------------------------------
# Routing layers and grid
# ----------------------------------------------------------------------------

set layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
verdict "routing layers" [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7" && \
  $::env(MIN_CLK_ROUTING_LAYER) eq "M4"}] $layers
set top 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
}
verdict "stack" [expr {$top == 7}] "top routing level $top"

foreach layer {M6 M7} {
  set share [expr {100.0 * [strap_share $layer]}]
  verdict "strap share $layer" [expr {$share <= 25.0}] [format "%.2f%% of tracks, limit 25%%" $share]
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] failed: [join $faults {, }]"
  exit 1
}
puts "check_floorplan: all passed"

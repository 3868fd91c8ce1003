# ----------------------------------------------------------------------------
# grid_ir.tcl  Static IR of the grid with estimated currents
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

if {[info exists ::env(IR_STAGE)]} {
  set ir_stage $::env(IR_STAGE)
} else {
  set ir_stage 2_3_pdn
}

# No Liberty is read. With Liberty loaded the solver adds the timer's own
# power of every instance (default activity, about 1.8 W on the placed
# design) to the power set here, and that was the offset of run S1.3.
read_db $build_dir/$ir_stage.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Estimated currents
# ----------------------------------------------------------------------------

# Every SRAM draws 4 mW. The logic draws 35 mW in all, shared out by cell
# area, so the current follows where the cells are placed. IR_MACRO_MW and
# IR_LOGIC_MW set other figures, such as those of signoff's power check.
# IR_POWER_TSV takes each instance's power from a signoff power run
# instead, so that a grid variant is judged with the ring's own current.
set supply      0.7
set macro_power 4.0e-3
set logic_power 35.0e-3
if {[info exists ::env(IR_MACRO_MW)]} {
  set macro_power [expr {1e-3 * $::env(IR_MACRO_MW)}]
}
if {[info exists ::env(IR_LOGIC_MW)]} {
  set logic_power [expr {1e-3 * $::env(IR_LOGIC_MW)}]
}

# Before placement the cells get a quick placement in this session only,
# which is not written back.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "ir: $unplaced cells unplaced, placing them for this estimate only"
  global_placement -skip_io -density 0.55 -overflow 0.2
  detailed_placement
}

set logic_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [$inst isPhysicalOnly]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set logic_area [expr {$logic_area + $area}]
  lappend logic $inst $area
}
# The power is set on the instance object, because set_pdnsim_inst_power
# finds an instance by a name pattern and misses escaped names such as
# state_q\\[12\\]. An instance left out draws nothing.
set scene [sta::cmd_scene]
set power_source "logic, by cell area"
if {[info exists ::env(IR_POWER_TSV)] && $::env(IR_POWER_TSV) ne ""} {
  # Power by instance from a signoff power run (power/instances.tsv: name,
  # cell, internal, switching, leakage and total watts). The SRAMs take
  # their row plus the fixed macro power; a cell that the file does not
  # name (a later stage's buffer) takes the file's mean power a unit of
  # cell area.
  set listed [dict create]
  set stream [open $::env(IR_POWER_TSV) r]
  gets $stream header
  if {[lindex [split $header \t] 5] ne "total_w"} {
    error "ir: $::env(IR_POWER_TSV) has no total_w column"
  }
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set listed [string map {\\ {}} [lindex $fields 0]] [lindex $fields 5]
  }
  close $stream
  set matched_power 0.0
  set matched_area  0.0
  set unmatched     {}
  foreach {inst area} $logic {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $listed $name]} {
      set watts [dict get $listed $name]
      psm::set_inst_power $inst $scene $watts
      set matched_power [expr {$matched_power + $watts}]
      set matched_area  [expr {$matched_area + $area}]
    } else {
      lappend unmatched $inst $area
    }
  }
  set density [expr {$matched_power / $matched_area}]
  set unmatched_power 0.0
  foreach {inst area} $unmatched {
    psm::set_inst_power $inst $scene [expr {$density * $area}]
    set unmatched_power [expr {$unmatched_power + $density * $area}]
  }
  set logic_power [expr {$matched_power + $unmatched_power}]
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {![dict exists $listed $name]} {
      error "ir: $::env(IR_POWER_TSV) does not list macro $name"
    }
    psm::set_inst_power $inst $scene [expr {$macro_power + [dict get $listed $name]}]
  }
  set power_source [format "logic, by instance (%d of %d cells named)" \
                      [expr {([llength $logic] - [llength $unmatched]) / 2}] [expr {[llength $logic] / 2}]]
  puts "ir: power by instance from $::env(IR_POWER_TSV), [expr {[llength $unmatched] / 2}] cells by area"
} else {
  foreach inst [macro_instances] {
    psm::set_inst_power $inst $scene $macro_power
  }
  foreach {inst area} $logic {
    psm::set_inst_power $inst $scene [expr {$logic_power * $area / $logic_area}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ----------------------------------------------------------------------------
# Resistance
# ----------------------------------------------------------------------------

# The technology LEF gives no resistance: the kit's is set from the stack's
# RC set-up.
set_kit_resistance

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

proc instance_voltages {path} {
  set voltages {}
  set stream [open $path r]
  gets $stream header
  set columns [split $header ,]
  set x_column [lsearch -glob $columns {X*}]
  set y_column [lsearch -glob $columns {Y*}]
  set v_column [lsearch -glob $columns {*oltage*}]
  set i_column [lsearch -glob $columns {*nstance*}]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields $i_column] eq ""} {
      continue
    }
    dict set voltages [lindex $fields $i_column] \
      [list [lindex $fields $v_column] [lindex $fields $x_column] [lindex $fields $y_column]]
  }
  close $stream
  return $voltages
}

set channel [open $report_dir/grid_ir.$ir_stage.txt w]
puts $channel "Static IR drop of the grid, $ir_stage, fed at the M7 strap ends on the north and south edges"
puts $channel ""
puts $channel [format "%-28s %8.1f mW" "macros, [format %.1f [expr {1e3 * $macro_power}]] mW each" [expr {1e3 * $macro_power * [llength [macro_instances]]}]]
puts $channel [format "%-28s %8.1f mW over %d cells" $power_source [expr {1e3 * $logic_power}] [expr {[llength $logic] / 2}]]
puts $channel [format "%-28s %8.3f V" "supply" $supply]
puts $channel ""
puts $channel [format "%-5s %10s %8s %6s  %s" net worst_mV worst_% feeds location]
set worst 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $report_dir/grid_ir.$ir_stage.$net_name.voltage.csv
  set loaded [instance_voltages $report_dir/grid_ir.$ir_stage.$net_name.voltage.csv]

  set drop  0.0
  set where ""
  set base  [expr {$net_name eq "VDD" ? $supply : 0.0}]
  dict for {name entry} $loaded {
    lassign $entry voltage x y
    set value [expr {abs($base - $voltage)}]
    if {$value > $drop} {
      set drop  $value
      set where "$name ($x, $y)"
    }
  }
  set feeds   [llength [[$block findBTerm $net_name] getBPins]]
  set percent [expr {100.0 * $drop / $supply}]
  set worst   [expr {max($worst, $percent)}]
  puts $channel [format "%-5s %10.2f %8.2f %6d  %s" $net_name [expr {1e3 * $drop}] $percent $feeds $where]
  puts [format "ir: %s worst drop %.2f mV (%.2f%%) at %s" $net_name [expr {1e3 * $drop}] $percent $where]
}
puts $channel ""
puts $channel [format "limit 3.00 %%, worst %.2f %%" $worst]
close $channel

if {$worst > 3.0} {
  puts "ir: estimated drop [format %.2f $worst]% is over the 3% limit"
}

# ----------------------------------------------------------------------------
# route_setup.tcl  Corners and figures of the clock and route stages
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The typical corner is loaded beside slow and fast because the clock slew
# limit is judged there. Slow comes first, so the tree is built for it.
proc read_route_libraries {} {
  define_corners slow typical fast
  foreach corner {slow typical fast} libraries {LIB_SLOW LIB_TYPICAL LIB_FAST} {
    foreach lib $::env($libraries) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_route_stage {name} {
  read_db $::build_dir/$name.odb
  read_route_libraries
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

proc clock_slack {clock corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 -corner $corner] {
    set worst [format %.1f [get_property $path slack]]
  }
  set total 0.0
  set paths [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -corner $corner]
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $paths]]
}

# Setup at the slow corner and hold at the fast one, for each clock
proc report_stage_slack {stage} {
  set lines {}
  foreach clock {clk_core clk_noc} {
    foreach {check corner delay} {setup slow max hold fast min} {
      lassign [clock_slack $clock $corner $delay] worst total count
      lappend lines [format "%-14s %-9s %-6s %-5s %9s %11.1f %6d" $stage $clock $check $corner $worst $total $count]
    }
  }
  set path $::report_dir/route_figures.txt
  set fresh [expr {![file exists $path]}]
  set channel [open $path a]
  if {$fresh} {
    puts $channel [format "%-14s %-9s %-6s %-5s %9s %11s %6s" stage clock check corner wns_ps tns_ps ends]
  }
  foreach line $lines {
    puts $channel $line
    puts "slack: $line"
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Registers on paths to and from the ports, with the clock ports and the
# asynchronous resets left out
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_noc rst_core_n rst_noc_n test_mode scan_en}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] == 0} {
      dict set registers [instance_of [get_full_name $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port] == 0} {
      dict set registers [instance_of [get_full_name $pin]] 1
    }
  }
  return [dict keys $registers]
}

# Highest slew at the typical corner on every pin of every clock net, ports
# and SRAM clock pins included
proc clock_slews {} {
  set slews {}
  foreach net [sta::find_all_clk_nets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports $name]
      }
      sta::redirect_string_begin
      report_slews -scenes typical $pin
      set text [sta::redirect_string_end]
      set worst 0.0
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [string range $text [string first " " $text] end]] {
        set worst [expr {max($worst, $value)}]
      }
      lappend slews $worst $name
    }
  }
  return $slews
}

proc report_clock_tree {stage} {
  set path    $::report_dir/$stage.clock.txt
  set channel [open $path w]
  set macros  {}
  foreach inst [macro_instances] {
    lappend macros [$inst getName]
  }
  set port_registers [port_registers]

  foreach clock {clk_core clk_noc} {
    set period [get_property [get_clocks $clock] period]
    lassign [::clock_arrival::measure $clock] name pins means
    puts $channel "$clock, period [format %.1f $period] ps"
    dict for {corner mean} $means {
      set lowest  1e9
      set highest -1e9
      set port_low  1e9
      set port_high -1e9
      set macro_lines {}
      dict for {pin corners} $pins {
        set offset [expr {1e12 * ([dict get $corners $corner] - $mean)}]
        set lowest  [expr {min($lowest, $offset)}]
        set highest [expr {max($highest, $offset)}]
        if {[instance_of [get_full_name $pin]] in $port_registers} {
          set port_low  [expr {min($port_low, $offset)}]
          set port_high [expr {max($port_high, $offset)}]
        }
      }
      puts $channel [format "  %-8s mean %7.1f ps  registers %+7.1f to %+7.1f  port registers %+7.1f to %+7.1f" \
        $corner [expr {1e12 * $mean}] $lowest $highest $port_low $port_high]
      puts [format "clock: %-8s %-8s mean %6.1f ps, registers %+6.1f to %+6.1f, port registers %+6.1f to %+6.1f" \
        $clock $corner [expr {1e12 * $mean}] $lowest $highest $port_low $port_high]
    }
  }

  # SRAM clock pins against the register mean of clk_core
  lassign [::clock_arrival::measure clk_core] name pins means
  puts $channel ""
  puts $channel "SRAM clock pins against the clk_core register mean"
  foreach macro $macros {
    set pin [get_pins $macro/clk]
    set offsets {}
    dict for {corner mean} $means {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrival clk_core $corner]} {
        lappend offsets [format "%s %+6.1f" $corner [expr {1e12 * ([dict get $arrival clk_core $corner] - $mean)}]]
      }
    }
    puts $channel [format "  %-24s %s" $macro [join $offsets {  }]]
  }

  set slews [clock_slews]
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach {slew name} $slews {
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > 60.0} {
      lappend over "$name [format %.1f $slew]"
    }
  }
  puts $channel ""
  puts $channel [format "clock slew at typical: worst %.1f ps at %s, %d of %d pins over 60 ps" \
    $worst $worst_pin [llength $over] [expr {[llength $slews] / 2}]]
  foreach line [lrange $over 0 49] {
    puts $channel "  $line"
  }
  close $channel
  puts [format "clock: slew at typical worst %.1f ps at %s, %d pins over 60 ps" $worst $worst_pin [llength $over]]
}

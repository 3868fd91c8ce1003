# ----------------------------------------------------------------------------
# timing_gate.tcl  Extracted setup and hold of a routed stage
# ----------------------------------------------------------------------------

source flow/route_setup.tcl
source flow/parasitics.tcl

# GATE_STAGE names the database and SPEF, GATE_MODE the constraints
set stage $::env(GATE_STAGE)
set mode  $::env(GATE_MODE)
if {$mode eq "shift"} {
  set ::env(SDC_FUNC) $::env(SDC_SHIFT)
} elseif {$mode ne "func"} {
  error "timing gate: unknown mode $mode"
}

load_route_stage $stage
set ::clock_tree_built 1
read_constraints_on_spef $build_dir/$stage.spef

# ----------------------------------------------------------------------------
# Worst slack and failing endpoints at every corner
# ----------------------------------------------------------------------------

set misses 0
set lines {}
foreach corner {slow typical fast} {
  foreach {check delay} {setup max hold min} {
    # A later path query frees the path objects of an earlier one, so the
    # worst path's ends are named at once
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
    if {$worst eq ""} {
      error "timing gate: no $check path at $corner in $mode"
    }
    set failing [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0.0]]
    set line [format "%-12s %-5s %-6s %-8s %8.1f ps %6d ends  %s" $stage $mode $check $corner \
      $worst $failing $ends]
    lappend lines $line
    puts "gate: $line"
    if {$worst < 0.0} {
      incr misses
    }
  }
}

set channel [open $report_dir/$stage.gate_$mode.txt w]
puts $channel [join $lines \n]
close $channel

if {$misses > 0} {
  puts "gate: $stage $mode misses at $misses checks"
  exit 1
}
puts "gate: $stage $mode met"

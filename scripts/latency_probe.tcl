#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# latency_probe.tcl  Merge decision rate and node latency probes
# ----------------------------------------------------------------------------

array set option {
  -out     build/checks/latency
  -rtl     {}
  -models  {}
  -cells   {}
  -cases   {directed workload}
  -timeout 300
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr "latency_probe: unknown option $name"
    exit 2
  }
  set option($name) $value
}

# Limits of the specification
set merge_limit   1
set latency_limit 30

set out    $option(-out)
set bench  tests/latency/latency_tb.sv
set report $out/report.txt

file mkdir $out
set report_channel [open $report w]

proc note {text} {
  puts $text
  puts $::report_channel $text
}

proc finish {passed reason} {
  note "latency_probe: [expr {$passed ? {PASS} : {FAIL}}] $reason"
  close $::report_channel
  exit [expr {$passed ? 0 : 1}]
}

proc read_file {path} {
  if {[catch {open $path r} channel]} {
    return ""
  }
  set text [read $channel]
  close $channel
  return $text
}

# Runs a command with its output in a log, and fails the check when it fails
proc run {step log args} {
  if {[catch {exec {*}$args >& $log} message]} {
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
      set status [lindex $::errorCode 2]
      set reason [expr {$status == 124 ? "timed out" : "exit status $status"}]
    } else {
      set reason $message
    }
    foreach line [lrange [split [read_file $log] \n] end-15 end] {
      puts "  $line"
    }
    finish 0 "$step failed ($reason), see $log"
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach tool {verilator timeout} {
  if {[auto_execok $tool] eq ""} {
    finish 0 "$tool not found"
  }
}
if {$option(-rtl) eq "" || $option(-models) eq "" || $option(-cells) eq ""} {
  finish 0 "RTL, macro models and the clock gate model must all be given"
}
foreach path [concat $bench $option(-rtl) $option(-models) $option(-cells)] {
  if {![file isfile $path]} {
    finish 0 "missing input $path"
  }
}
foreach name $option(-cases) {
  if {![file isfile tests/cases/$name.beats] || ![file isfile tests/cases/$name.words]} {
    finish 0 "missing case $name"
  }
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $out/obj
run build $out/build.log verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
    --top-module latency_tb --Mdir $out/obj -o latency_tb \
    {*}$option(-rtl) {*}$option(-models) {*}$option(-cells) $bench

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

set known {
  {^case \S+: \d+ beats, \d+ words$}
  {^merge: \d+ decisions, \d+ back to back, longest run \d+, closest dependent decisions \d+ cycles apart$}
  {^latency: \d+ jobs, \d+ uncontended from \d+ to \d+ cycles, all jobs up to \d+ cycles$}
  {^waits: ring slot \d+, write collision \d+, child not written \d+, sibling not arrived \d+$}
  {^histogram (un)?contended:( \d+:\d+)+$}
  {^histogram (un)?contended: none$}
  {^FIGURE \w+ \d+$}
  {^\d+ cycles, \d+ errors$}
  {^ERROR .*$}
  {^(PASS|FAIL)$}
  {^- \S+:\d+: Verilog \$finish$}
  {^- S i m u l a t i o n   R e p o r t: .*$}
  {^- Verilator: .*$}
}

set merge_figure   {}
set latency_figure {}
set uncontended    0

foreach name $option(-cases) {
  set log $out/$name.log
  run "run $name" $log timeout $option(-timeout) $out/obj/latency_tb +case=$name

  set verdict   {}
  set errors    0
  set free_jobs 0
  array unset figure
  foreach line [split [read_file $log] \n] {
    if {$line eq ""} {
      continue
    }
    set matched 0
    foreach pattern $known {
      if {[regexp $pattern $line]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      finish 0 "unparsed line in $log: $line"
    }
    if {[regexp {^(merge|latency|waits|histogram|ERROR)} $line]} {
      note "$name $line"
    }
    regexp {^FIGURE (\w+) (\d+)$} $line -> key value
    if {[info exists key]} {
      set figure($key) $value
      unset key
    }
    regexp {^latency: \d+ jobs, (\d+) uncontended} $line -> free_jobs
    if {[string match ERROR* $line]} {
      incr errors
    }
    if {[regexp {^(PASS|FAIL)$} $line]} {
      set verdict $line
    }
  }

  if {$verdict ne "PASS" || $errors != 0} {
    finish 0 "run $name failed with $errors errors, see $log"
  }
  if {![info exists figure(merge_cycles_per_decision)] || ![info exists figure(node_latency_cycles)]} {
    finish 0 "run $name gave no figures"
  }

  # A run that never decided twice in a row gives a spacing above one
  if {$figure(merge_cycles_per_decision) > 0} {
    if {$merge_figure eq "" || $figure(merge_cycles_per_decision) < $merge_figure} {
      set merge_figure $figure(merge_cycles_per_decision)
    }
  }
  if {$free_jobs > 0} {
    incr uncontended $free_jobs
    if {$latency_figure eq "" || $figure(node_latency_cycles) > $latency_figure} {
      set latency_figure $figure(node_latency_cycles)
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$merge_figure eq ""} {
  finish 0 "no two dependent merge decisions were seen"
}
if {$latency_figure eq ""} {
  finish 0 "no uncontended job was seen"
}

note "FIGURE merge_cycles_per_decision $merge_figure"
note "FIGURE node_latency_cycles $latency_figure"
note "Jobs that wait for a ring slot take longer. The limit holds for jobs without contention."

if {$merge_figure > $merge_limit} {
  finish 0 "merge decisions $merge_figure cycles apart, limit $merge_limit"
}
if {$latency_figure > $latency_limit} {
  finish 0 "node latency $latency_figure cycles over $uncontended uncontended jobs, limit $latency_limit"
}
finish 1 "merge decision every $merge_figure cycle, node latency $latency_figure cycles (limit $latency_limit) over $uncontended uncontended jobs"

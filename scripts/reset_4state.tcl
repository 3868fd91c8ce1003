#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# reset_4state.tcl  Four-state reset simulation in Icarus
# ----------------------------------------------------------------------------

array set option {
  -out     build/checks/reset_4state/rtl
  -rtl     {}
  -netlist {}
  -liberty {}
  -models  {}
  -cells   {}
  -case    directed
  -batches 8
  -timeout 300
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr "reset_4state: unknown option $name"
    exit 2
  }
  set option($name) $value
}

set out     $option(-out)
set bench   tests/reset_4state/reset_4state_tb.sv
set report  $out/report.txt
set verdict {}

file mkdir $out
set report_channel [open $report w]

proc note {text} {
  puts $text
  puts $::report_channel $text
}

proc finish {passed reason} {
  note "reset_4state [file tail $::out]: [expr {$passed ? {PASS} : {FAIL}}] $reason"
  close $::report_channel
  exit [expr {$passed ? 0 : 1}]
}

# Runs a command with its output in a log, and fails the check when it fails
proc run {step log args} {
  if {[catch {exec {*}$args >& $log} message]} {
    set code [lindex $::errorCode 0]
    if {$code eq "CHILDSTATUS"} {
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

proc read_file {path} {
  if {[catch {open $path r} channel]} {
    return ""
  }
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach tool {yosys iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    finish 0 "$tool not found"
  }
}

set inputs [concat $bench $option(-models) $option(-cells) $option(-netlist) $option(-rtl)]
if {$option(-rtl) ne ""} {
  lappend inputs $option(-liberty)
}
foreach path $inputs {
  if {$path ne "" && ![file isfile $path]} {
    finish 0 "missing input $path"
  }
}
if {$option(-cells) eq "" || $option(-models) eq ""} {
  finish 0 "no cell or macro models given"
}
if {($option(-rtl) eq "") == ($option(-netlist) eq "")} {
  finish 0 "give either -rtl or -netlist"
}

# ----------------------------------------------------------------------------
# Design view
# ----------------------------------------------------------------------------

# Icarus rejects an enum assigned from a conditional without a cast, so the
# RTL is elaborated by Yosys into plain Verilog first. Only proc runs, and
# every if becomes a conditional operator, which merges unknown selects
# bit by bit rather than taking the else branch.
if {$option(-rtl) ne ""} {
  if {$option(-liberty) eq ""} {
    finish 0 "no Liberty file for the clock gate cell"
  }
  set design $out/mpv_elab.v
  file delete $design
  set script [join [list \
    "read_liberty -lib $option(-liberty)" \
    "read_verilog -lib $option(-models)" \
    "read_slang $option(-rtl) --top mpv" \
    "hierarchy -top mpv" \
    "proc" \
    "opt_clean" \
    "write_verilog -noattr $design"] "; "]
  run elaboration $out/elab.log yosys -q -p $script
  if {[regexp -line {^\s*initial\b} [read_file $design]]} {
    finish 0 "elaborated RTL initializes a register"
  }
} else {
  set design $option(-netlist)
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

run compile $out/compile.log iverilog -g2012 -o $out/sim.vvp -s reset_4state_tb \
    $bench $design {*}$option(-models) {*}$option(-cells)

run simulation $out/sim.log timeout $option(-timeout) vvp -n $out/sim.vvp \
    +case=$option(-case) +batches=$option(-batches)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set known {
  {^case \S+: \d+ batches, \d+ beats$}
  {^in_tready high after edge \d+, R \+ \d+$}
  {^word \d+ [0-9a-f]{16} at edge \d+$}
  {^core: E \d+ R \d+, .*$}
  {^fabric: N \d+ M \d+, .*$}
  {^ERROR .*$}
  {^(PASS|FAIL)$}
  {^\S+:\d+: \$finish called at \d+ \(1ps\)$}
  {^WARNING: \S+:\d+: \$readmemh\(\S+\): Not enough words in the file for the requested range \S+\.$}
}

set errors 0
foreach line [split [read_file $out/sim.log] \n] {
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
    finish 0 "unparsed line in $out/sim.log: $line"
  }
  if {[regexp {^(ERROR|PASS|FAIL|core:|fabric:|in_tready)} $line]} {
    note $line
  }
  if {[string match ERROR* $line]} {
    incr errors
  }
  if {[regexp {^(PASS|FAIL)$} $line]} {
    set verdict $line
  }
}

if {$verdict eq "PASS" && $errors == 0} {
  finish 1 "no unknown control output after reset, batches checked"
} elseif {$verdict eq ""} {
  finish 0 "simulation ended without a verdict"
} else {
  finish 0 "$errors errors, see $out/sim.log"
}

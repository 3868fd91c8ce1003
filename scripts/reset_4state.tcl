#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# reset_4state.tcl  Four-state reset simulation in Icarus
# ----------------------------------------------------------------------------

array set option {
  -out      build/checks/reset_4state/rtl
  -rtl      {}
  -netlist  {}
  -liberty  {}
  -models   {}
  -cells    {}
  -case     directed
  -batches  8
  -timeout  300
  -stitched auto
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

set tools {yosys iverilog vvp timeout}
if {$option(-netlist) ne ""} {
  lappend tools python3 z3
}
foreach tool $tools {
  if {[auto_execok $tool] eq ""} {
    finish 0 "$tool not found"
  }
}

set inputs [concat $bench $option(-models) $option(-cells) $option(-netlist) $option(-rtl) $option(-liberty)]
foreach path $inputs {
  if {$path ne "" && ![file isfile $path]} {
    finish 0 "missing input $path"
  }
}
if {$option(-cells) eq "" || $option(-models) eq ""} {
  finish 0 "no cell or macro models given"
}
if {$option(-liberty) eq ""} {
  finish 0 "no Liberty files given"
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
  set design $out/mpv_elab.v
  file delete $design
  set script [join [concat \
    [lmap library $option(-liberty) {string cat "read_liberty -lib " $library}] [list \
    "read_verilog -lib $option(-models)" \
    "read_slang $option(-rtl) --top mpv" \
    "hierarchy -top mpv" \
    "proc" \
    "opt_clean" \
    "write_verilog -noattr $design"]] "; "]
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

# Once the chains are stitched, scan_out follows a flop and is not checked
set stitched $option(-stitched)
if {$stitched eq "auto"} {
  set stitched [expr {$option(-netlist) ne "" && [regexp -line {^\s*SDF[HL]x\d} [read_file $design]]}]
}
set plusargs [list +case=$option(-case) +batches=$option(-batches)]
if {$stitched} {
  lappend plusargs +stitched
  note "scan_out not checked, scan chains stitched"
}

run compile $out/compile.log iverilog -g2012 -o $out/sim.vvp -s reset_4state_tb \
    $bench $design {*}$option(-models) {*}$option(-cells)

run simulation $out/sim.log timeout $option(-timeout) vvp -n $out/sim.vvp {*}$plusargs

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
  {^VCD info: dumpfile \S+ opened for output\.$}
  {^\S+:\d+: \$finish called at \d+ \(1ps\)$}
  {^WARNING: \S+:\d+: \$readmemh\(\S+\): Not enough words in the file for the requested range \S+\.$}
}

# Returns the verdict line, the error count and the lines for the report
proc read_log {log} {
  set verdict {}
  set errors  0
  set lines   {}
  foreach line [split [read_file $log] \n] {
    if {$line eq ""} {
      continue
    }
    set matched 0
    foreach pattern $::known {
      if {[regexp $pattern $line]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      finish 0 "unparsed line in $log: $line"
    }
    if {[regexp {^(ERROR|core:|fabric:|in_tready)} $line]} {
      lappend lines $line
    }
    if {[string match ERROR* $line]} {
      incr errors
    }
    if {[regexp {^(PASS|FAIL)$} $line]} {
      set verdict $line
    }
  }
  return [list $verdict $errors $lines]
}

lassign [read_log $out/sim.log] verdict errors lines
set log $out/sim.log

# ----------------------------------------------------------------------------
# Resolution of netlist unknowns
# ----------------------------------------------------------------------------

# Gate-level X pessimism can leave a fixed flop input unknown. Each unknown
# capture is proved fixed with z3 and forced for its one edge, and the run
# repeats. An input that is not fixed, or a proof without answer, fails.
set unknown [lsearch -all -inline -regexp $lines {^ERROR .* unknown after edge}]
if {$option(-netlist) ne "" && [llength $unknown] > 0} {
  note "plain run: $errors errors, first: [lindex $unknown 0]"
  set resolution $out/xresolve
  file delete -force $resolution
  file mkdir $resolution
  set status [catch {exec timeout [expr {4 * $option(-timeout)}] python3 scripts/reset_xresolve.py \
      --out $resolution --netlist $design --bench $bench --liberty {*}$option(-liberty) \
      --models {*}$option(-models) --cells {*}$option(-cells) --timeout $option(-timeout) \
      -- {*}$plusargs >& $out/xresolve.log}]
  set resolved [split [string trim [read_file $resolution/resolution.txt]] \n]
  foreach line $resolved {
    note "  $line"
  }
  if {$status} {
    finish 0 "unknowns not resolved ([lindex $resolved end]), see $out/xresolve.log"
  }
  set log $resolution/sim.log
  lassign [read_log $log] verdict errors lines
}

foreach line [concat $lines $verdict] {
  note $line
}

if {$verdict eq "PASS" && $errors == 0} {
  finish 1 "handshake low from edge E, no unknown control output after reset, batches checked"
} elseif {$verdict eq ""} {
  finish 0 "simulation ended without a verdict"
} else {
  finish 0 "$errors errors, see $log"
}

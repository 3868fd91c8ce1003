#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# scan_shift.tcl  Shift simulation through every scan chain
# ----------------------------------------------------------------------------

array set option {
  -out     build/checks/scan_shift
  -netlist {}
  -odb     {}
  -chains  {}
  -models  {}
  -cells   {}
  -seed    1
  -timeout 900
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr "scan_shift: unknown option $name"
    exit 2
  }
  set option($name) $value
}

set chain_count 16
set out         $option(-out)
set bench       tests/scan_shift/scan_shift_tb.sv
set report      $out/report.txt

file mkdir $out
set report_channel [open $report w]

proc note {text} {
  puts $text
  puts $::report_channel $text
}

proc finish {passed reason} {
  note "scan_shift: [expr {$passed ? {PASS} : {FAIL}}] $reason"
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

foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    finish 0 "$tool not found"
  }
}
if {($option(-netlist) eq "") == ($option(-odb) eq "")} {
  finish 0 "give either -netlist or -odb"
}
if {$option(-chains) eq "" || $option(-models) eq "" || $option(-cells) eq ""} {
  finish 0 "chain report, macro models and cell models must all be given"
}
foreach path [concat $bench $option(-chains) $option(-models) $option(-cells) $option(-netlist) $option(-odb)] {
  if {![file isfile $path]} {
    finish 0 "missing input $path"
  }
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# One row a chain as the stitching stage writes it (index, clock, length,
# first flop, last flop), a header row, blank lines and # comments. Anything
# else stops the check. Chain i runs from scan_in[i] to scan_out[i]; chains 0
# to 14 shift on clk_core and chain 15 on clk_noc.
array set chain_length {}
array set chain_domain {}
set line_number 0
foreach line [split [read_file $option(-chains)] \n] {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp -nocase {^\s*chain\s+domain\s+length\s+first\s+last\s*$} $line]} {
    continue
  }
  if {![regexp {^\s*(\d+)\s+(clk_core|clk_noc)\s+(\d+)\s+\S+\s+\S+\s*$} \
          $line -> index clock length]} {
    finish 0 "unparsed line $line_number of $option(-chains): $line"
  }
  if {$index >= $chain_count} {
    finish 0 "chain $index is beyond the $chain_count chains"
  }
  if {[info exists chain_length($index)]} {
    finish 0 "chain $index is listed twice"
  }
  if {$length < 1} {
    finish 0 "chain $index has no flop"
  }
  set expected_clock [expr {$index == $chain_count - 1 ? "clk_noc" : "clk_core"}]
  if {$clock ne $expected_clock} {
    finish 0 "chain $index is on $clock, the interface gives $expected_clock"
  }
  set chain_length($index) $length
  set chain_domain($index) [expr {$clock eq "clk_noc"}]
}

set plusargs {}
set flops_in_chains 0
for {set index 0} {$index < $chain_count} {incr index} {
  if {![info exists chain_length($index)]} {
    finish 0 "chain $index is missing from $option(-chains)"
  }
  lappend plusargs +length_$index=$chain_length($index) +domain_$index=$chain_domain($index)
  incr flops_in_chains $chain_length($index)
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {$option(-odb) ne ""} {
  if {[auto_execok openroad] eq ""} {
    finish 0 "openroad not found"
  }
  set netlist $out/netlist.v
  file delete $netlist
  set script $out/write_netlist.tcl
  set channel [open $script w]
  puts $channel "read_db $option(-odb)"
  puts $channel "write_verilog $netlist"
  close $channel
  run "netlist export" $out/write_netlist.log openroad -no_init -no_splash -exit -threads 4 $script
} else {
  set netlist $option(-netlist)
}

set scan_flops [regexp -all -line {^\s*SDF\w+_ASAP7_75t_\w+\s} [read_file $netlist]]
note "netlist $netlist: $scan_flops scan flops, $flops_in_chains in the chain report"
if {$scan_flops == 0} {
  finish 0 "netlist has no scan flop, so no chain is stitched"
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

run compile $out/compile.log iverilog -g2012 -o $out/sim.vvp -s scan_shift_tb \
    $bench $netlist {*}$option(-models) {*}$option(-cells)

run simulation $out/sim.log timeout $option(-timeout) vvp -n $out/sim.vvp \
    +seed=$option(-seed) {*}$plusargs

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set known {
  {^chain \d+ clk_(core|noc) length \d+: \d+ bits checked, \d+ mismatches$}
  {^ERROR .*$}
  {^(PASS|FAIL)$}
  {^\S+:\d+: \$finish called at \d+ \(1ps\)$}
}

set verdict {}
set errors  0
set clean   0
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
  if {[regexp {^(chain|ERROR)} $line]} {
    note $line
  }
  if {[regexp {^chain \d+ .*: \d+ bits checked, 0 mismatches$} $line]} {
    incr clean
  }
  if {[string match ERROR* $line]} {
    incr errors
  }
  if {[regexp {^(PASS|FAIL)$} $line]} {
    set verdict $line
  }
}

if {$verdict eq "PASS" && $errors == 0 && $clean == $chain_count} {
  finish 1 "$chain_count chains shift $flops_in_chains flops with the expected delay and inversion"
} elseif {$verdict eq ""} {
  finish 0 "simulation ended without a verdict"
} else {
  finish 0 "[expr {$chain_count - $clean}] chains failed, see $out/sim.log"
}

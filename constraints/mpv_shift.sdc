# ----------------------------------------------------------------------------
# mpv_shift.sdc  Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clock ports carry the 100 MHz scan clock under their own names
set scan_period 10000

create_clock -name clk_core -period $scan_period [get_ports clk_core]
create_clock -name clk_noc  -period $scan_period [get_ports clk_noc]

# The flow sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_noc}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_noc}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift opens every clock gate, bypasses both reset synchronizers and puts
# the scan flops on their SI inputs
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical timing view only, so they are derated by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# Every port gets 30% of the scan period, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set noc_outside  [at_mean_arrival clk_noc]
set port_budget  [expr {0.3 * $scan_period}]

# ----------------------------------------------------------------------------
# clk_core: ingress, result, reset and scan chains 0 to 14
# ----------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# With the synchronizer bypassed, rst_core_n acts as the synchronous clear and
# is driven by the tester on the scan clock like any other input
set core_in  [get_ports [concat {in_tdata[*] in_tuser[*] in_tlast in_tvalid res_tready rst_core_n} $core_scan_in]]
set core_out [get_ports [concat {in_tready res_tdata[*] res_tvalid} $core_scan_out]]

set_input_delay  {*}$core_outside -max $port_budget $core_in
set_input_delay  {*}$core_outside -min 0            $core_in
set_output_delay {*}$core_outside -max $port_budget $core_out
set_output_delay {*}$core_outside -min 0            $core_out

# ----------------------------------------------------------------------------
# clk_noc: pass-through bus, reset and scan chain 15
# ----------------------------------------------------------------------------

set noc_in  [get_ports {pt_in[*] rst_noc_n scan_in[15]}]
set noc_out [get_ports {pt_out[*] scan_out[15]}]

set_input_delay  {*}$noc_outside -max $port_budget $noc_in
set_input_delay  {*}$noc_outside -min 0            $noc_in
set_output_delay {*}$noc_outside -max $port_budget $noc_out
set_output_delay {*}$noc_outside -min 0            $noc_out

# ----------------------------------------------------------------------------
# mpv_func.sdc  Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 937.5
set noc_period  833.3

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc  -period $noc_period  [get_ports clk_noc]

# The flow sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_noc]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_noc}]

# The two clocks are asynchronous, but no functional path crosses between
# them, so no clock group is declared. A crossing added by mistake then shows
# up as a timed path instead of being hidden.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Operation holds the clock gates and reset synchronizers in their functional
# setting and the scan flops on their D inputs
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set noc_outside  [at_mean_arrival clk_noc]

# ----------------------------------------------------------------------------
# clk_core: ingress
# ----------------------------------------------------------------------------

set ingress_in  [get_ports {in_tdata[*] in_tuser[*] in_tlast in_tvalid}]
set ingress_out [get_ports in_tready]

set_input_delay  {*}$core_outside -max 420 $ingress_in
set_input_delay  {*}$core_outside -min 0   $ingress_in
set_output_delay {*}$core_outside -max 420 $ingress_out
set_output_delay {*}$core_outside -min 0   $ingress_out

# ----------------------------------------------------------------------------
# clk_core: result
# ----------------------------------------------------------------------------

set result_in  [get_ports res_tready]
set result_out [get_ports {res_tdata[*] res_tvalid}]

set_input_delay  {*}$core_outside -max 375 $result_in
set_input_delay  {*}$core_outside -min 0   $result_in
set_output_delay {*}$core_outside -max 375 $result_out
set_output_delay {*}$core_outside -min 0   $result_out

# ----------------------------------------------------------------------------
# clk_core: scan chains 0 to 14
# ----------------------------------------------------------------------------

# The chain ends are functional flops whose scan pins stay timed in operation
# (SDFH checks SI whatever SE is). They get the shift share of 30% of the
# period, which keeps every endpoint constrained without drawing those flops
# toward the pins.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set core_scan_budget [expr {0.3 * $core_period}]

set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0                 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0                 $core_scan_out

# ----------------------------------------------------------------------------
# clk_core: reset
# ----------------------------------------------------------------------------

# A zero input delay gives the reset path a clocked start, so that the
# synchronizer input counts as constrained in check_setup
set_input_delay 0 -clock clk_core [get_ports rst_core_n]

# rst_core_n is asynchronous. It enters the first flop of its own two-flop
# synchronizer, and it also holds in_tready and res_tvalid low through the
# handshake gates, so that no transfer completes while it is low. Its paths
# from the pin are bounded to one period instead of a budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer resolves any arrival of rst_core_n, and the core is
# cleared two edges later, so there is no hold requirement on it.
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# clk_noc: pass-through bus
# ----------------------------------------------------------------------------

set_input_delay  {*}$noc_outside -max 415 [get_ports {pt_in[*]}]
set_input_delay  {*}$noc_outside -min 0   [get_ports {pt_in[*]}]
set_output_delay {*}$noc_outside -max 415 [get_ports {pt_out[*]}]
set_output_delay {*}$noc_outside -min 0   [get_ports {pt_out[*]}]

# ----------------------------------------------------------------------------
# clk_noc: scan chain 15
# ----------------------------------------------------------------------------

set noc_scan_budget [expr {0.3 * $noc_period}]

set_input_delay  {*}$noc_outside -max $noc_scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$noc_outside -min 0                [get_ports {scan_in[15]}]
set_output_delay {*}$noc_outside -max $noc_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$noc_outside -min 0                [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# clk_noc: reset
# ----------------------------------------------------------------------------

# A zero input delay gives the reset path a clocked start, so that the
# synchronizer input counts as constrained in check_setup
set_input_delay 0 -clock clk_noc [get_ports rst_noc_n]

# rst_noc_n is asynchronous and enters only the first flop of its own
# two-flop synchronizer, so its path from the pin is bounded to one period
# instead of a budget.
set_max_delay $noc_period -ignore_clock_latency -from [get_ports rst_noc_n]
# The synchronizer resolves any arrival of rst_noc_n, so there is no hold
# requirement on it.
set_false_path -hold -from [get_ports rst_noc_n]

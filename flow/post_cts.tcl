# ----------------------------------------------------------------------------
# post_cts.tcl  Setup and hold repair on the built tree
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

load_route_stage 5_1_cts

# The SDC measures the port budgets from the register mean arrival once the
# tree is built
set ::clock_tree_built 1
read_constraints
check_constraints 5_2_post_cts
set_repair_cells
estimate_parasitics -placement

report_stage_slack 5_2_before

# ----------------------------------------------------------------------------
# Clock edges
# ----------------------------------------------------------------------------

# The tree builder sizes for 60 ps at its own estimate, and a few nets come
# out slower at the typical corner (the clk_noc leaf buffers' inputs, behind
# the repeaters of the trunk that spans the die). Their drivers are taken up
# to x16, or x24 if already there.
set upsized 0
foreach {slew name} [clock_slews] {
  if {$slew <= 55.0 || [string first / $name] < 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  set bigger ""
  if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set bigger [expr {$drive < 16 ? "BUFx16f_ASAP7_75t_$flavour" : "BUFx24_ASAP7_75t_$flavour"}]
  } elseif {$master eq "ICGx4_ASAP7_75t_L"} {
    set bigger ICGx8DC_ASAP7_75t_L
  }
  if {$bigger ne "" && $bigger ne $master && [[ord::get_db] findMaster $bigger] ne "NULL"} {
    $driver swapMaster [[ord::get_db] findMaster $bigger]
    incr upsized
  }
}
puts "clock: $upsized clock drivers taken one size up for slew"

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

source flow/scan_order.tcl
reorder_scan_chains
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# XOR gates with slack to spare
# ----------------------------------------------------------------------------

# Synthesis maps the permutation's parity and chi trees to XNOR2x2 and
# XOR2x2. Off by default: on the placement estimate the ring's hops read
# about 90 ps better than routed (run S11.4), so the flow takes the sizes on
# global-route parasitics instead (flow/route_global.tcl).
source flow/xor_size.tcl

if {$::env(XOR_DOWNSIZE_SLACK_PS) ne ""} {
  lassign [downsize_xor_gates $::env(XOR_DOWNSIZE_SLACK_PS) "" -placement] downsized reverted
  estimate_parasitics -placement
  puts "xor: $downsized XOR gates with over $::env(XOR_DOWNSIZE_SLACK_PS) ps of slack taken to xp5, $reverted kept at x2 for slew or capacitance"
  report_stage_slack 5_2_xor
} else {
  puts "xor: XOR gates keep their sizes (XOR_DOWNSIZE_SLACK_PS empty)"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every SRAM input needs about 50 ps of hold, so most hold buffers land in
# the pin channels. The margin covers the gap to extracted parasitics.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 25

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement

report_stage_slack 5_2_post_cts
report_clock_tree 5_2_post_cts
save_stage 5_2_post_cts

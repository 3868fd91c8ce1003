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
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_stage_slack 5_2_before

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

# ----------------------------------------------------------------------------
# detail_place.tcl  Legal placement and layout picture
# ----------------------------------------------------------------------------

source flow/pnr_setup.tcl

load_stage 3_3_repair
read_constraints
set_repair_cells

# Repair can leave a buffer over a tall macro, up to 42 um from a row
detailed_placement -max_displacement {60 50}
estimate_parasitics -placement
report_clock_slack 3_4_dpl.legal

# Legalizing moves cells off their timing-driven places, so setup is
# repaired once more and the result legalized again.
repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement -max_displacement {60 50}
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/3_4_dpl.placement.txt

estimate_parasitics -placement
report_clock_slack 3_4_dpl

connect_supplies
check_supplies 3_4_dpl
check_macros 3_4_dpl
check_constraints 3_4_dpl
save_stage 3_4_dpl

save_image -resolution 0.25 $report_dir/3_4_dpl.png

# ----------------------------------------------------------------------------
# extract.tcl  Parasitics and timing of the detailed route
# ----------------------------------------------------------------------------

source flow/route_setup.tcl
source flow/parasitics.tcl

load_route_stage 6_2_droute
set ::clock_tree_built 1
read_constraints

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_2_droute.spef
read_route_spef $build_dir/6_2_droute.spef

report_stage_slack 6_2_droute
report_clock_tree 6_2_droute

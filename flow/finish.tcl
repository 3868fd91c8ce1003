# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/route_setup.tcl
source flow/parasitics.tcl

# The last ECO round's database, named by make
load_route_stage $::env(ECO_LAST)
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, in every flavour in use, since the filler placer
# matches the threshold implant of the cells beside each gap. Decap cells
# carry M1 inside them and are placed after routing, where they can break
# spacing to the router's M1 patches.
set fillers {}
foreach vt $::env(VT_LIST) {
  set tag [string map {VT {}} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement

connect_supplies
check_supplies 6_5_fill
save_stage 6_5_fill

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}

# The layers carry the fitted estimate of flow/layer_rc.tcl from the
# constraints' set-up; the final database gets the kit's resistance back.
set_kit_resistance
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v
puts "stage final written"

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The database and DEF are written above, because extraction drops the
# router's patches from the session.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_route_spef $build_dir/final.spef

report_stage_slack final
report_clock_tree final

save_image -resolution 0.25 $report_dir/final.png

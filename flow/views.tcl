# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of one corner
# ----------------------------------------------------------------------------

source flow/route_setup.tcl

# A session holds one corner only. With several loaded, the fast view took
# the slow clock-to-output and hid hold misses at the top.
set corner    $::env(VIEW_CORNER)
set libraries [dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]
set view_dir  $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
define_corners $corner
foreach lib $::env($libraries) {
  read_liberty -corner $corner $lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts the port driver into every arc, so the model is
# built from a copy of the SDC without set_driving_cell
set channel [open $::env(SDC_FUNC) r]
set text    [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set channel [open $view_dir/mpv_func_model_$corner.sdc w]
puts -nonewline $channel $text
close $channel

set ::env(SDC_FUNC)   $view_dir/mpv_func_model_$corner.sdc
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, used at every corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/mpv_$corner.spef
read_spef  $view_dir/mpv_$corner.spef

# ----------------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------------

write_timing_model -scene $corner -library_name mpv_$corner -cell_name mpv $view_dir/mpv_$corner.lib
puts "views: $view_dir/mpv_$corner.lib and mpv_$corner.spef written"

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mpv.lef
  puts "views: $view_dir/mpv.lef written"
}

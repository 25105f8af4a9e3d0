# Lane abstract
source flow/platform.tcl
set dir $::env(STAGE_DIR)
set corner $::env(CORNER)
read_db $dir/6_final.odb

# Time the routed tree on extracted parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules

# Read the constraints without the clock ports' drivers, which a timing model would count into every arc.
set ::xts_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/xts_lane.func.sdc

# one Liberty view for this corner, and the LEF once
write_timing_model -library_name xts_lane_$corner -cell_name xts_lane $dir/xts_lane_$corner.lib
puts "abstract: wrote xts_lane_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $dir/xts_lane.lef
    puts "abstract: wrote xts_lane.lef"
}

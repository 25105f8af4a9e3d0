# Final views
source flow/platform.tcl
set dir $::env(STAGE_DIR)
set design $::env(DESIGN)
read_db $dir/$::env(FINAL_INPUT)

# database, DEF and netlist
write_db $dir/6_final.odb
write_def $dir/6_final.def
write_verilog $dir/6_final.v
puts "final: wrote 6_final.odb, 6_final.def and 6_final.v"

# Stream the GDS with the platform's KLayout technology where it lies.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
# by full path, since KLayout takes a relative LEF path from the DEF's folder
foreach lef $::env(MACRO_LEFS) {
    lappend lefs [file normalize $lef]
}
exec klayout -zz -rd tech_file=$platform/KLayout/asap7.lyt -rd design=$design -rd def_file=$dir/6_final.def \
    -rd lef_files=[join $lefs] -rd gds_files=[join $gds_files] -rd block_gds_files=$::env(BLOCK_GDS) \
    -rd abstract_cells=$::env(ABSTRACT_CELLS) -rd out_file=$dir/6_final.gds \
    -r flow/stream.py >@ stdout 2>@ stderr
puts "final: wrote 6_final.gds"

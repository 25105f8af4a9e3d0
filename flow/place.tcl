# Placement
source flow/platform.tcl
set dir $::env(STAGE_DIR)
read_db $dir/3_pdn.odb
read_flow_constraints
source $::env(PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Place for timing at a density a little above the rows' utilization, so that cells spread evenly.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}
set utilization [expr {$cell_area / $row_area}]
set density [expr {max(0.60, $utilization + 0.10)}]
puts "place: rows [format %.1f [expr {100 * $utilization}]]% used before placement, density [format %.2f $density]"

# The top places without the timing-driven passes, whose virtual repair of 150,000 nets takes most of an hour.
set padding {}
if {[info exists ::env(PLACE_PADDING_SITES)] && $::env(PLACE_PADDING_SITES) > 0} {
    set padding [list -pad_left $::env(PLACE_PADDING_SITES) -pad_right $::env(PLACE_PADDING_SITES)]
}
if {$::env(TIMING_DRIVEN)} {
    global_placement -timing_driven -density $density {*}$padding
} else {
    global_placement -density $density {*}$padding
}
write_db $dir/4_global.odb

# Link the scan flops in placement order.
source flow/scan_stitch.tcl

# Buffer the ports once the chains are stitched, so that scan_en and scan_out get their buffers too.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# repair and legalize
estimate_parasitics -placement
repair_design
# Skip buffer removal, whose slew estimate on every fanout took over half an hour at the top without a pass.
if {$::env(REPAIR_TIMING)} {
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Join the supply pins of the cells added since the grid was built.
global_connect
write_db $dir/4_place.odb
write_verilog $dir/4_place.v

# report
report_design_area
set counts [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts other
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts "place: cells $total (RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL], SLVT share [format %.1f [expr {100.0 * [dict get $counts SL] / $total}]]%), macros [dict get $counts other]"
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
puts "place: rows [format %.1f [expr {100 * $cell_area / $row_area}]]% used"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -group_path_count 1]
    if {[llength $worst] == 0} {
        puts "place: $name no paths"
        continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts "place: $name WNS [format %.1f $wns] ps TNS [format %.1f $tns] ps"
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $dir/4_place_hold.rpt


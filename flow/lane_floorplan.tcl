# Lane floorplan
source flow/platform.tcl
set dir $::env(STAGE_DIR)

read_verilog $dir/1_synth.v
link_design xts_lane
read_sdc constraints/xts_lane.func.sdc
source flow/scan_swap.tcl

# Size the core for 58% once the tree, repair and hold buffers have added about 4% of cell area (route-2:
# 5% from synthesis to the timing ECO, which left 54.0% under a 12% allowance).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * 1.04 / 0.58}]
puts "floorplan: synthesized cell area [format %.0f $cell_area] um2 with scan flops, core [format %.0f $core_area] um2"

# Use a 5:2 outline with the long edge on the spine. At a 2:1 die with 12 um channels the spine is then
# about 2 W + 17 - 2 H high, about 160 um. The top's logic needs that height for its west-to-east buses:
# with 7:4 lanes its 102 um spine overflowed 36,000 global-routing edges, nearly all horizontal, after
# placement (runs/top-congestion.rst). The core steps by 0.432 um (8 sites, 9 M5 tracks) and 2.16 um
# (8 rows, 45 M4 tracks), so that copies land on the top's grids, and sits 1.08 um inside the die, so
# that no M5 strap reaches the pins on the edge.
set core_width [expr {ceil(sqrt($core_area * 5.0 / 2.0) / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / $core_width / 2.16) * 2.16}]
set width [expr {$core_width + 2.16}]
set height [expr {$core_height + 2.16}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]" -site asap7sc7p5t
source $::env(PLATFORM)/openRoad/make_tracks.tcl
puts "floorplan: lane [format %.3f $width] x [format %.3f $height] um"

# well taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Put every pin on the spine edge (south in R0). The input port takes the west half, the output port
# the east half, and the clocks, resets and test pins a band in the middle.
set west {}
set middle {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match in_* $name]} {
        lappend west $name
    } elseif {[string match out_* $name]} {
        lappend east $name
    } else {
        lappend middle $name
    }
}

# Spread a group evenly on M5 tracks between two fractions of the width.
proc place_edge_pins {names from to width} {
    set names [lsort -dictionary $names]
    set first [expr {$from * $width}]
    set span [expr {($to - $from) * $width}]
    set step [expr {max(1, floor($span / [llength $names] / 0.048)) * 0.048}]
    set x [expr {0.012 + ceil(($first - 0.012) / 0.048) * 0.048}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    puts "floorplan: [llength $names] pins from x [format %.2f $first] um, pitch [format %.3f $step] um"
}
place_edge_pins $west 0.02 0.46 $width
place_edge_pins $middle 0.47 0.53 $width
place_edge_pins $east 0.54 0.98 $width

write_db $dir/2_floorplan.odb

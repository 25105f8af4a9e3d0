# Top floorplan
source flow/platform.tcl
set dir $::env(STAGE_DIR)

read_verilog $dir/1_synth.v
link_design xts_top
read_sdc constraints/xts_top.func.sdc
source flow/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# find the lanes and SRAMs
set lanes {}
set staging_banks {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "xts_lane"} {
        regexp {(\d+)} $name -> index
        lappend lanes [list $index $name]
    } elseif {$master eq "fakeram_256x128"} {
        lappend staging_banks $name
    } elseif {$master eq "fakeram7_64x256"} {
        lappend tables $name
    }
}
set lanes [lsort -integer -index 0 $lanes]
set staging_banks [lsort -dictionary $staging_banks]
if {[llength $lanes] != 8 || [llength $staging_banks] < 4 || [llength $tables] != 2} {
    error "floorplan: found [llength $lanes] lanes, [llength $staging_banks] staging banks and [llength $tables] tables"
}
set key_table [lsearch -inline $tables *key_table*]
set slot_table [lsearch -inline $tables *slot_table*]

# Size the die from the lane: four lanes and three channels across, a 1.08 um margin, and a 2:1 outline.
# Channels are aimed at 11.5 um with 0.5 um spare at each end, so that place_macro's snapping to the
# tracks keeps every lane in the core and every channel within 12 um.
set lane_master [$db findMaster xts_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set margin 1.08
set core_width [expr {ceil((4 * $lane_width + 3 * 11.5 + 1.0) / 0.054) * 0.054}]
set channel [expr {($core_width - 1.0 - 4 * $lane_width) / 3.0}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {round($width / 2.0 * 1000) / 1000.0}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" -site asap7sc7p5t
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# Lanes 0 to 3 stand in the north row (R0) and 4 to 7 in the south row (MX), pin edges facing the spine.
# place_macro puts each on the routing tracks, a fraction of a micron from the given corner.
foreach lane $lanes {
    lassign $lane index name
    set column [expr {$index % 4}]
    set x [expr {$core_left + 0.5 + $column * ($lane_width + $channel)}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x [expr {$core_top - $lane_height - 0.5}]] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x [expr {$core_bottom + 0.5}]] -orientation MX
    }
}

# The spine lies between the two rows as placed.
set spine_bottom 0.0
set spine_top $height
foreach lane $lanes {
    set box [[$block findInst [lindex $lane 1]] getBBox]
    if {[lindex $lane 0] < 4} {
        set spine_top [expr {min($spine_top, [$box yMin] / $dbu)}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax] / $dbu)}]
    }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um, lanes [format %.3f $lane_width] x [format %.3f $lane_height] um, channels [format %.2f $channel] um, spine [format %.2f [expr {$spine_top - $spine_bottom}]] um"

# Tables at the west end, beside the ingress logic: the slot table faces west to the slot manager,
# and the key table faces east to the tweak unit and dispatcher.
set table_master [$db findMaster fakeram7_64x256]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set table_y [expr {$spine_middle - $table_height / 2.0}]
set slot_x [expr {$margin + 24.0}]
place_macro -macro_name $slot_table -location [list $slot_x $table_y] -orientation R0
place_macro -macro_name $key_table -location [list [expr {$slot_x + $table_width + 6.0}] $table_y] -orientation MY

# Staging banks in the east third, in pairs that face a column for their access queues, leaving the
# east end to the release engine and DMA port.
set bank_master [$db findMaster fakeram_256x128]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_y [expr {$spine_middle - $bank_height / 2.0}]
set queue_column 14.0
set pair_gap 12.0
set pair_x [expr {$width * 2.0 / 3.0 + 2.0}]
foreach {west_bank east_bank} $staging_banks {
    place_macro -macro_name $west_bank -location [list $pair_x $bank_y] -orientation MY
    place_macro -macro_name $east_bank -location [list [expr {$pair_x + $bank_width + $queue_column}] $bank_y] -orientation R0
    set pair_x [expr {$pair_x + 2 * $bank_width + $queue_column + $pair_gap}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep rows only in the spine, so that the channels between lanes stay plain routing channels.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: removed $removed rows outside the spine"

# Taps, with a 2 um keep-out around each macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2

# Place pins in the given order along an edge between two positions, dealing them in turn to the layers,
# each on its own tracks.
proc place_side_pins {names edge from to layers} {
    set die [[ord::get_db_block] getDieArea]
    set die_width [expr {double([$die xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set layer_count [llength $layers]
    for {set slot 0} {$slot < $layer_count} {incr slot} {
        set layer [lindex $layers $slot]
        set share {}
        for {set index $slot} {$index < [llength $names]} {incr index $layer_count} {
            lappend share [lindex $names $index]
        }
        set pitch [dict get {M4 0.048 M5 0.048 M6 0.064} $layer]
        set offset [dict get {M4 0.012 M5 0.012 M6 0.016} $layer]
        # Each pin is as wide as its layer's wires: on M4 a shape wider than 24 nm asks 72 nm of spacing
        # (flow/port_pins.tcl).
        set width [dict get {M4 0.024 M5 0.024 M6 0.032} $layer]
        set step [expr {max(1, floor(($to - $from) / max(1, [llength $share]) / $pitch)) * $pitch}]
        set position [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch + $slot * $pitch}]
        foreach name $share {
            switch $edge {
                west { set location [list 0.1 $position]; set size [list 0.2 $width] }
                east { set location [list [expr {$die_width - 0.1}] $position]; set size [list 0.2 $width] }
                south { set location [list $position 0.1]; set size [list $width 0.2] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
            set position [expr {$position + $step}]
        }
        puts "floorplan: [llength $share] $edge pins on $layer from [format %.2f $from] um, pitch [format %.3f $step] um"
    }
}

# Ingress on the west edge and the DMA link on the east edge, both within the spine.
set ingress {}
set dma {}
set control {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match s_axis_* $name]} {
        lappend ingress $name
    } elseif {[string match dma_* $name]} {
        lappend dma $name
    } else {
        lappend control $name
    }
}
place_side_pins [lsort -dictionary $ingress] west [expr {$spine_bottom + 2.0}] [expr {$spine_top - 2.0}] {M4 M6}
place_side_pins [lsort -dictionary $dma] east [expr {$spine_bottom + 2.0}] [expr {$spine_top - 2.0}] {M4 M6}

# Clock, reset and test pins in the middle of the south edge, in the channel between lanes 5 and 6,
# with clk_core at the centre between the scan inputs and outputs.
set scan_inputs [lsort -dictionary [lsearch -all -inline $control scan_in*]]
set scan_outputs [lsort -dictionary [lsearch -all -inline $control scan_out*]]
set others [lsort [lsearch -all -inline -not -regexp $control {^(scan_in|scan_out|clk_core)}]]
set half [expr {[llength $others] / 2}]
set control [concat $scan_inputs [lrange $others 0 [expr {$half - 1}]] clk_core [lrange $others $half end] $scan_outputs]
set channel_west [expr {$core_left + 0.5 + 2 * $lane_width + $channel}]
place_side_pins $control south [expr {$channel_west + 1.0}] [expr {$channel_west + $channel - 1.0}] {M5}

write_db $dir/2_floorplan.odb

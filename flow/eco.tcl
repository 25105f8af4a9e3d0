# Timing ECO on the routed database
source flow/platform.tcl
source flow/report.tcl
set dir $::env(STAGE_DIR)
read_db $dir/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $::env(PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Time on the routed wires, extracted, at each corner.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $dir/5_route.spef
}
report_slack eco-before

# Note each cell's master and place, to find the nets that the repair touches.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the routing kept, and hold only the cells that did not change in place.
set top_layer $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
remove_fillers
global_route -start_incremental
# Keep slew and load a margin inside the limits, since the routed wires load the nets more than the
# placement's estimate did (the routed lane had scan-enable pins at 393 ps against 320).
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 15
detailed_placement

# Take the wires off every net of a new, resized or moved cell, and of the cells within a micron of one, so
# that the router draws them again. Left on a neighbour, they can leave its pin without an access point
# (route-8: DRT-1231 at u_rounds.tweak_a[27]/SI), which stops the router.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $inst
    }
}
set reach [expr {[$block getDbUnitsPerMicron]}]
set boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set near {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            lappend near $inst
            break
        }
    }
}
set touched [dict create]
foreach inst $near {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [llength $changed] cells changed, [llength $near] cells within a micron of them"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $dir/5_3_eco_congestion.rpt

# Fill the rows again and route the open nets.
set fillers {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -output_drc $dir/5_3_eco_drc.rpt -drc_report_iter_step 0 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: violations $violations"
write_db $dir/5_eco.odb

# Time the patched design on parasitics extracted afresh.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $dir/5_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $dir/5_eco.spef
}
report_slack eco
report_insertion eco
report_area eco
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $dir/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $dir/5_eco_hold.rpt

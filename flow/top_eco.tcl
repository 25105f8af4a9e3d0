# Timing ECO on the routed top, one corner a session
#
# With both corners loaded, a divided clock gets the slow corner's latency up to its divider at the fast
# corner too (flow/top_hold.tcl), so the top's ECO times one corner a session: setup, load, slew and hold at
# SS first (ECO_SETUP=1), then hold at FF (ECO_SETUP=0). Each session routes the nets it touched and
# extracts the parasitics that the next one reads. A session that changes nothing writes its input through.
source flow/platform.tcl
source flow/report.tcl
set dir $::env(STAGE_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "top_eco: CORNERS must name one corner, not '$corner'"
}
set stage eco-$corner
read_db $dir/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_flow_constraints
source $::env(PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
read_spef $dir/$::env(ECO_SPEF)
report_slack $stage-before

# Note each cell's master and place, to find the nets that the repair touches.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Port pins drawn wider than their layer's width (the M4 pins of route-11's floorplan) are drawn again at
# that width (flow/port_pins.tcl), in the first session only.
set conformed 0
if {$::env(ECO_SETUP)} {
    source flow/port_pins.tcl
    set conformed [conform_port_pins eco]
}

array set rerouted {}
set top_layer $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
remove_fillers
global_route -start_incremental
if {$::env(ECO_SETUP)} {
    # Bring each clock's early registers within its window on the extracted parasitics (flow/eco_skew_trim.tcl),
    # ahead of the repairs, which then see the trimmed clocks.
    if {[info exists ::env(ECO_SKEW_TRIM_PS)] && $::env(ECO_SKEW_TRIM_PS) ne ""} {
        source flow/eco_skew_trim.tcl
        report_insertion $stage-before-trim
        eco_skew_trim $::env(ECO_SKEW_TRIM_PS) $::env(ECO_SKEW_TRIM_ROUNDS) $::env(ECO_SKEW_TRIM_GUARD_PS)
        report_insertion $stage-after-trim
    }
    # Named clock nets get a spacing rule (flow/eco_clock_rule.tcl) and are routed again.
    if {[info exists ::env(ECO_RULE_CLOCK_NETS)] && $::env(ECO_RULE_CLOCK_NETS) ne ""} {
        source flow/eco_clock_rule.tcl
        foreach net [eco_clock_rule $::env(ECO_RULE_CLOCK_NETS)] {
            set rerouted([$net getName]) 1
        }
    }
    # Keep slew and load a margin inside the limits, since routed wires load the nets more than the
    # placement's estimate did.
    # test_mode is a constant under case analysis, so buffer_ports and repair_design passed its net over, and
    # it reached the clock muxes and the eight lanes unbuffered, with a 1.0 ns slew at the muxes at SS
    # (sign-off of route-6). Repair the design with the case lifted: on route-6's database that buffered the
    # net and took that slew to 11 ps on placement parasitics. The case is set again before timing repair.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 25 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin 10
detailed_placement

# Take the wires off every net of a new, resized or moved cell, so that the router draws them again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rewired [llength [array names rerouted]]
puts "eco: $corner $changed cells new, resized or moved, [dict size $touched] nets to route again, $rewired clock nets on a spacing rule"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# Nets that the previous routing session left open (its router stopped on DRT-0206, flow/drt_steps.tcl) lose
# their wires too, so that the incremental pass routes them anew. ECO_OPEN_NETS names the list, one net a
# line, which flow/open_nets.sh wrote from that session's log; an empty list reopens nothing.
source flow/drt_steps.tcl
if {![info exists ::env(ECO_OPEN_NETS)] || ![file exists $::env(ECO_OPEN_NETS)]} {
    error "top_eco: ECO_OPEN_NETS must name the previous routing session's list of open nets"
}
set reopened [route_open_nets eco $::env(ECO_OPEN_NETS) [dict keys $touched]]
# Without -allow_congestion the incremental global route also takes up every net that crosses a congested
# edge. On route-6's database it ran 40 minutes on one thread without it (eco-3) and 28 with it (eco-4).
global_route -end_incremental -allow_congestion -congestion_report_file $dir/[file rootname $::env(ECO_OUTPUT)]_congestion.rpt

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
set connectivity clean
if {$changed > 0 || $rewired > 0 || $reopened > 0 || $conformed > 0} {
    # Route in the router's own steps (flow/drt_steps.tcl), as the second routing stage does: an incremental
    # pass over every tile, which routes the nets without wires and finds the violations, then repair in the
    # tiles that hold them.
    set violations [route_steps eco [list -drc_report_iter_step 0 -verbose 1] $::env(ROUTE_STEPS) \
        $dir/[file rootname $::env(ECO_OUTPUT)]_drc.rpt]
    set connectivity $::route_steps_connectivity
    puts "eco: $corner violations $violations"
} else {
    # Nothing was routed, so the router has no count of its own; the input's violations stand unchanged,
    # and with no open net in its list its connectivity was clean.
    puts "eco: $corner violations not counted: nothing to route, the input's wires stand"
}
write_db $dir/$::env(ECO_OUTPUT)
set out [open $dir/[file rootname $::env(ECO_OUTPUT)]_connectivity.txt w]
puts $out $connectivity
close $out
puts "eco: $corner connectivity $connectivity"

# Time the patched design on parasitics extracted afresh.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
set spef $dir/[file rootname $::env(ECO_OUTPUT)].spef
write_spef $spef
read_spef $spef
report_slack $stage
report_insertion $stage
# The slew at the loads of each net on the spacing rule, on the new parasitics (this session's corner).
foreach name [lsort [array names rerouted]] {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    puts [format "eco: %s net %s worst load slew %.1f ps" $corner $name $worst]
}
report_area $stage
set base $dir/[file rootname $::env(ECO_OUTPUT)]
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > ${base}_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > ${base}_hold.rpt

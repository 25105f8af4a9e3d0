# Timing ECO on the routed top, one corner a session, routed once
#
# With both corners loaded, a divided clock gets the slow corner's latency up to its divider at the fast
# corner too (flow/top_hold.tcl), so the top's ECO times one corner a session: setup, load, slew and hold at
# SS first (ECO_SETUP=1), then hold at FF, then hold at FF in scan shift (ECO_SETUP=0). Each session takes
# the wires off the nets it touched. Only the session with ECO_ROUTE=1 routes: the nets without wires, all
# the sessions' at once, then extracts the parasitics. The router's incremental pass over the whole top took
# 98 minutes on route-13, and routing once pays it once where a routed session each paid it three times.
# A session with ECO_ROUTE=0 times on ECO_SPEF, the last extraction, without the nets that have no wires in
# its input (flow/spef_drop.py): those nets' cells changed in an earlier session, so the timer sees them as
# it sees the nets a repair creates: on placement estimates (eco_read_parasitics below). Timed with pin loads
# and no wire instead, eco-6's sessions put a BUFx2 skew-trim buffer in front of a staging SRAM's clock pin
# and BUFx2 hold buffers on a scan input's long wire, which the routed extraction found at 35 fF and 11 fF
# (runs/top-fifth-pass.rst).
source flow/platform.tcl
source flow/report.tcl
set dir $::env(STAGE_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "top_eco: CORNERS must name one corner, not '$corner'"
}
if {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ni {0 1}} {
    error "top_eco: ECO_ROUTE must be 0 (repair only) or 1 (repair, then route every net without wires)"
}
set route $::env(ECO_ROUTE)
if {$::env(ECO_SETUP) && $::env(ECO_ROUTE)} {
    error "top_eco: the slow-corner session (ECO_SETUP=1) writes the fast sessions' guard and does not route"
}
set stage eco-$corner
if {[info exists ::env(SDC)] && [string match "*shift*" [file tail $::env(SDC)]]} {
    set stage eco-$corner-shift
}
read_db $dir/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_flow_constraints
source $::env(PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The signal nets with two pins or more and no wires: those an earlier session of this ECO touched, and
# any the input's router left so. Their extracted networks no longer match them (flow/spef_drop.py).
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        lappend names [$net getName]
    }
    return $names
}
set block [ord::get_db_block]
set unrouted_in [unrouted_nets $block]
set base $dir/[file rootname $::env(ECO_OUTPUT)]

# Time the design on the last extraction, without the nets that have no wires (flow/spef_drop.py), which
# are estimated from their placement instead: estimate_parasitics -placement first, then read_spef, which
# replaces the estimates of the nets it holds. Every net that a later repair creates or changes is then
# estimated too. Run it again after edits made outside the repairs (skew trim, clock rule): the repairs
# stop with EST-0104 (inconsistent parasitics state) while such edits wait to be estimated.
proc eco_read_parasitics {label} {
    global dir base block corner
    set unrouted [unrouted_nets $block]
    set spef $dir/$::env(ECO_SPEF)
    if {[llength $unrouted] > 0} {
        set out [open ${base}_unrouted_$label.txt w]
        puts $out [join $unrouted "\n"]
        close $out
        set spef ${base}_timing.spef
        puts [exec python3 flow/spef_drop.py $dir/$::env(ECO_SPEF) ${base}_unrouted_$label.txt $spef]
    }
    puts "eco: $corner [llength $unrouted] nets without wires ($label), timed on placement estimates"
    estimate_parasitics -placement
    read_spef $spef
    if {$spef ne "$dir/$::env(ECO_SPEF)"} {
        file delete $spef
    }
}
eco_read_parasitics in
report_slack $stage-before

# Note each cell's master and place, to find the nets that the repair touches.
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
    # The margins are smaller than the placement stages' (25% of slew, 10% of load): this session times the
    # routed wires' extraction, and eco-5's margins of 25 and 10 added 2,065 buffers in 1,258 nets, most of
    # the 7,133 nets that its slow-corner session sent back to the router.
    eco_read_parasitics edited
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin 10
} else {
    # The fast-corner sessions see the function mode's setup at SS only through a guard (flow/eco_guard.tcl):
    # each endpoint that the slow-corner session left within ECO_GUARD_PS of its setup bound gets a path
    # delay bound here, so that hold repair may add no more delay in front of it than its SS slack allows.
    # eco-5's shift session, which had no such guard, left a scan input path 169.2 ps short at SS.
    source flow/eco_guard.tcl
    set guarded [eco_guard_apply $::env(ECO_SETUP_GUARD) $::env(ECO_GUARD_RATIO)]
    repair_timing -hold -hold_margin 10
    eco_guard_release $guarded
}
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
# line, which flow/open_nets.sh wrote from that session's log; an empty list reopens nothing. "none" names no
# list: the input comes from an ECO session that did not route (the first session took those wires off), or
# from the first routing stage, whose router ends on its own connectivity check and lists nothing.
source flow/drt_steps.tcl
if {![info exists ::env(ECO_OPEN_NETS)]} {
    error "top_eco: ECO_OPEN_NETS must name the previous routing session's list of open nets, or none"
}
if {$::env(ECO_OPEN_NETS) eq "none"} {
    set reopened 0
    puts "eco: no list of open nets (ECO_OPEN_NETS=none)"
} elseif {![file exists $::env(ECO_OPEN_NETS)]} {
    error "top_eco: ECO_OPEN_NETS names $::env(ECO_OPEN_NETS), which does not exist"
} else {
    set reopened [route_open_nets eco $::env(ECO_OPEN_NETS) [dict keys $touched]]
}
# Without -allow_congestion the incremental global route also takes up every net that crosses a congested
# edge. On route-6's database it ran 40 minutes on one thread without it (eco-3) and 28 with it (eco-4).
global_route -end_incremental -allow_congestion -congestion_report_file $dir/[file rootname $::env(ECO_OUTPUT)]_congestion.rpt

set unrouted [unrouted_nets $block]
puts "eco: $corner [llength $unrouted] nets without wires after the repair"

if {!$route} {
    # Repair only: legal cells, no fillers, the wires off the touched nets. The session that routes fills
    # the rows and routes every net without wires.
    check_placement -verbose
    write_db $dir/$::env(ECO_OUTPUT)
    set out [open ${base}_unrouted.txt w]
    puts $out [join $unrouted "\n"]
    close $out
    puts "eco: $corner not routed in this session; [llength $unrouted] nets left for the routing session"
    report_slack $stage
    if {$::env(ECO_SETUP)} {
        source flow/eco_guard.tcl
        eco_guard_write ${base}_setup_guard.txt $::env(ECO_GUARD_PS)
    }
    report_area $stage
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > ${base}_setup.rpt
    report_checks -path_delay min -group_path_count 1 -digits 1 > ${base}_hold.rpt
} else {
    # Fill the rows again and route the nets without wires.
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
    if {[llength $unrouted] > 0 || $rewired > 0 || $conformed > 0} {
        # Route in the router's own steps (flow/drt_steps.tcl), as the second routing stage does: an incremental
        # pass over every tile, which routes the nets without wires and finds the violations, then repair in the
        # tiles that hold them.
        set violations [route_steps eco [list -drc_report_iter_step 0 -verbose 1] $::env(ROUTE_STEPS) ${base}_drc.rpt]
        set connectivity $::route_steps_connectivity
        puts "eco: $corner violations $violations"
    } else {
        # Nothing was routed, so the router has no count of its own; the input's violations stand unchanged,
        # and with no open net in its list its connectivity was clean.
        puts "eco: $corner violations not counted: nothing to route, the input's wires stand"
    }
    write_db $dir/$::env(ECO_OUTPUT)
    set out [open ${base}_connectivity.txt w]
    puts $out $connectivity
    close $out
    puts "eco: $corner connectivity $connectivity"

    # Time the patched design on parasitics extracted afresh.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    set spef ${base}.spef
    write_spef $spef
    read_spef $spef
    report_slack $stage
    report_insertion $stage
    # The slew at the loads of each clock net on a spacing rule (ECO_SLEW_NETS, set by the first session's
    # ECO_RULE_CLOCK_NETS), on the new parasitics (this session's corner).
    if {[info exists ::env(ECO_SLEW_NETS)]} {
        foreach name $::env(ECO_SLEW_NETS) {
            set worst 0.0
            foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
                set slew [get_property $pin slew_max]
                if {$slew > $worst} {
                    set worst $slew
                }
            }
            puts [format "eco: %s net %s worst load slew %.1f ps" $corner $name $worst]
        }
    }
    report_area $stage
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > ${base}_setup.rpt
    report_checks -path_delay min -group_path_count 1 -digits 1 > ${base}_hold.rpt
}

# Top detailed routing
source flow/platform.tcl
source flow/report.tcl
source flow/drt_steps.tcl
set dir $::env(STAGE_DIR)

# The top routes in sessions, each within a working session's hours: the first from the global-route
# checkpoint to 5_route_1, the second from there to 5_route, and the third on the timing ECO's database
# (5_eco, which the ECO's routing session left after its 5 by 5 step) to 5_route_clean, in the smaller
# steps. The later ones keep the earlier wires.
set part $::env(ROUTE_PART)
if {$part == 1} {
    set input 5_1_grt
    set output 5_route_1
} elseif {$part == 2} {
    set input 5_route_1
    set output 5_route
} elseif {$part == 3} {
    set input 5_eco
    set output 5_route_clean
} else {
    error "drt: ROUTE_PART must be 1, 2 or 3, not '$part'"
}
read_db $dir/$input.odb
set ::clock_tree_built 1
read_flow_constraints
source $::env(PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set top_layer $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Port pins wider than their layer's wires break the layer's spacing to the router's own wires beside them
# (flow/port_pins.tcl); route-11's wires came on M4 pins 32 nm wide, and its pins are drawn again at 24 nm
# here. On a floorplan with pins at their layers' widths this changes nothing.
source flow/port_pins.tcl
conform_port_pins drt

# The third session takes the wires off the nets that the ECO's router left open (ROUTE_OPEN_NETS, from
# flow/open_nets.sh), so that its incremental pass routes them anew.
if {$part == 3} {
    if {![info exists ::env(ROUTE_OPEN_NETS)] || ![file exists $::env(ROUTE_OPEN_NETS)]} {
        error "drt: ROUTE_OPEN_NETS must name the ECO routing session's list of open nets"
    }
    route_open_nets drt $::env(ROUTE_OPEN_NETS)
}

# The first session checks the slack floor and fills the rows.
if {$part == 1} {
    # Route in detail only with setup nearly met at global route, since detailed routing repairs no timing.
    set in [open $dir/5_1_grt_slack.txt]
    set worst [string trim [read $in]]
    close $in
    if {![string is double -strict $worst]} {
        error "drt: no worst slack from global routing"
    }
    if {$worst < -$::env(ROUTE_SLACK_FLOOR_PS)} {
        error "drt: setup misses by $worst ps at global route, more than $::env(ROUTE_SLACK_FLOOR_PS) ps; not routing in detail"
    }

    # antennas
    check_antennas -report_file $dir/${input}_antenna.rpt

    # Fill the rows before detailed routing, so that the router sees the filler and decap cells. Each threshold flavour
    # needs its own, since a filler must match its neighbours' implant.
    set fillers {}
    foreach vt {R L SL} {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${name}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

# detailed route, with a violation report after every iteration, since a top's routing runs for hours and a
# stopped run should still show where its violations lie. The router takes its layers from set_routing_layers
# above. ROUTE_END_ITER bounds the iterations so that a run that has to end within a session still writes its
# database. The router counts it inclusively: 2 runs iterations 0, 1 and 2.
set args [list -output_drc $dir/${output}_drc.rpt -drc_report_iter_step 1 \
    -save_guide_updates -verbose 1]
if {[info exists ::env(ROUTE_STEPS)] && $::env(ROUTE_STEPS) ne ""} {
    # The router's own schedule, started on a routed database, turns its first three iterations' rip-up of
    # every net into an incremental pass (it does so for any net with wires), and only its iteration 3 and
    # later repair at the violations. On the lane's database after one iteration (8,756 violations), those
    # three incremental passes gave 5,477, 5,447 and 5,447 (build/analysis/drtstep, plain.log). This stage
    # runs its own steps instead (detailed_route -single_step_dr, then drt::step_dr): one incremental pass
    # over every tile, which finds the violations, then rip-up and reroute only in tiles that hold them.
    # Each step is the router's search-and-repair arguments: tile size in global-routing cells, tile offset,
    # maze iterations, DRC, marker and fixed-shape costs, marker decay, rip-up mode (0 at the violations,
    # 1 every net, 2 near the violations, 3 incremental) and whether to follow the guides.
    set steps [split $::env(ROUTE_STEPS) ";"]
    set index 0
    foreach step $steps {
        if {[llength $step] != 9} {
            error "drt: a routing step has nine arguments, not [llength $step]: '$step'"
        }
        foreach value $step {
            if {![string is double -strict $value]} {
                error "drt: routing step '$step' has a value that is not a number: '$value'"
            }
        }
        # A freshly read database holds no violation markers, and steps at the violations start from them.
        if {$index == 0 && [lindex $step 7] ni {1 3}} {
            error "drt: the first routing step must visit every tile (rip-up mode 1 or 3), not '$step'"
        }
        incr index
    }
    set t0 [clock seconds]
    detailed_route {*}$args -single_step_dr
    set index 0
    set connectivity clean
    foreach step $steps {
        # route_step (flow/drt_steps.tcl) catches DRT-0206 from the connectivity check at the step's end.
        set connectivity [route_step drt $step]
        puts "drt: step $index ($step) violations [route_drvs] after [expr {([clock seconds] - $t0) / 60}] min, connectivity $connectivity"
        incr index
        if {$connectivity ne "clean"} {
            puts "drt: the steps after step [expr {$index - 1}] were not run"
            break
        }
    }
    # The router checks each net's connectivity at the end of each step and in its post-processing, and stops
    # on DRT-0206 where a pin is not reached. It writes its wires to the database before it stops, so the stage
    # keeps them: route-12 and route-13 each lost four hours of routing to open port nets (79 and 12) at the
    # end of their 5 by 5 step. The open nets are named in the log's "checkConnectivity break" lines
    # (flow/open_nets.sh lists them after the session), and the next routing session routes them anew.
    if {[route_step_end drt] ne "clean"} {
        set connectivity open
    }
    set out [open $dir/${output}_connectivity.txt w]
    puts $out $connectivity
    close $out
    if {![file exists $dir/${output}_drc.rpt]} {
        if {$connectivity eq "clean"} {
            error "drt: the router wrote no violation report ($dir/${output}_drc.rpt)"
        }
        puts "drt: the router wrote no violation report, since it stopped on DRT-0206"
    }
} else {
    if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
        if {![string is integer -strict $::env(ROUTE_END_ITER)] || $::env(ROUTE_END_ITER) < 0} {
            error "drt: ROUTE_END_ITER must be an integer of 0 or more, not '$::env(ROUTE_END_ITER)'"
        }
        lappend args -droute_end_iter $::env(ROUTE_END_ITER)
    }
    detailed_route {*}$args
}
# The database is written first, so that the routing survives any later failure of the session.
write_db $dir/$output.odb
puts "drt: violations [route_drvs]"
check_antennas -report_file $dir/${output}_antenna.rpt

# Time the routed design on extracted parasitics, read back into each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $dir/$output.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $dir/$output.spef
}
report_slack drt
report_insertion drt
report_area drt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $dir/${output}_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $dir/${output}_hold.rpt

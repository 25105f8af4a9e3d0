# Router steps on a routed database, for the top's timing ECO
#
# Started on a routed database, the router's own schedule turns its iterations 0 to 2 into incremental
# passes and repairs at the violations only from iteration 3 (runs/top-fourth-pass.rst). These procedures
# run a list of steps instead (detailed_route -single_step_dr, then drt::step_dr), with the same checks as
# the top's second routing stage in flow/drt.tcl. A step is the router's nine search-and-repair arguments:
# tile size in global-routing cells, tile offset, maze iterations, DRC, marker and fixed-shape costs, marker
# decay, rip-up mode (0 at the violations, 1 every net, 2 near the violations, 3 incremental) and whether to
# follow the guides. Steps are separated by semicolons.

# Split and check a list of steps; the first must visit every tile, since a freshly read database holds
# no violation markers and steps at the violations start from them.
proc route_steps_parse {text} {
    set steps {}
    foreach step [split $text ";"] {
        set step [string trim $step]
        if {[llength $step] != 9} {
            error "drt_steps: a routing step has nine arguments, not [llength $step]: '$step'"
        }
        foreach value $step {
            if {![string is double -strict $value]} {
                error "drt_steps: routing step '$step' has a value that is not a number: '$value'"
            }
        }
        if {[llength $steps] == 0 && [lindex $step 7] ni {1 3}} {
            error "drt_steps: the first routing step must visit every tile (rip-up mode 1 or 3), not '$step'"
        }
        lappend steps $step
    }
    if {[llength $steps] == 0} {
        error "drt_steps: no routing steps"
    }
    return $steps
}

# Run the steps with detailed_route's other arguments; prefix names the log lines. The router writes its
# violation report (-output_drc) when the steps end; a missing report fails the session.
proc route_steps {prefix route_args text report} {
    set steps [route_steps_parse $text]
    set t0 [clock seconds]
    detailed_route {*}$route_args -output_drc $report -single_step_dr
    set index 0
    foreach step $steps {
        drt::step_dr {*}$step
        puts "$prefix: step $index ($step) violations [drt::detailed_route_num_drvs] after [expr {([clock seconds] - $t0) / 60}] min"
        incr index
    }
    drt::step_end
    if {![file exists $report]} {
        error "drt_steps: the router wrote no violation report ($report)"
    }
    return [drt::detailed_route_num_drvs]
}

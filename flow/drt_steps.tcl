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
    set connectivity clean
    foreach step $steps {
        set connectivity [route_step $prefix $step]
        puts "$prefix: step $index ($step) violations [route_drvs] after [expr {([clock seconds] - $t0) / 60}] min, connectivity $connectivity"
        incr index
        if {$connectivity ne "clean"} {
            puts "$prefix: the steps after step [expr {$index - 1}] were not run"
            break
        }
    }
    if {[route_step_end $prefix] ne "clean"} {
        set connectivity open
    }
    set ::route_steps_connectivity $connectivity
    if {![file exists $report]} {
        if {$connectivity eq "clean"} {
            error "drt_steps: the router wrote no violation report ($report)"
        }
        puts "$prefix: the router wrote no violation report, since it stopped on DRT-0206"
    }
    return [route_drvs]
}

# The router's violation count, or "not counted" where it has none (after a step that stopped).
proc route_drvs {} {
    if {[catch {drt::detailed_route_num_drvs} count]} {
        return "not counted"
    }
    return $count
}

# Run one router step (drt::step_dr) and give "clean", or "open" where the router's connectivity check at the
# step's end stopped on DRT-0206. That check runs after every step, not only in the post-processing: route-13
# stopped so at the end of its 5 by 5 step, outside the stage's catch around drt::step_end, and lost its wires
# (route-12 too, which stopped at the same place).
# The router writes its wires to the database before it stops there, as in route_step_end below.
proc route_step {prefix step} {
    if {[catch {drt::step_dr {*}$step} message]} {
        if {![string match "*DRT-0206*" $message]} {
            error $message
        }
        puts "$prefix: DRT-0206 at the end of step ($step): the router's connectivity check left nets open; its wires are kept and the open nets are listed from the log"
        return open
    }
    return clean
}

# End a step session (drt::step_end) and give "clean", or "open" where the router's post-processing stopped
# on DRT-0206 (checkConnectivity: a pin not reached). The router writes its wires to the database before it
# stops there, so the session can keep them; the open nets are named only in the log's "checkConnectivity
# break, net NAME" lines, which flow/open_nets.sh lists once the session has ended. Any other error stops
# the session.
proc route_step_end {prefix} {
    if {[catch {drt::step_end} message]} {
        if {![string match "*DRT-0206*" $message]} {
            error $message
        }
        puts "$prefix: DRT-0206: the router's connectivity check left nets open; its wires are kept and the open nets are listed from the log"
        return open
    }
    return clean
}

# Destroy the wires of the nets named in a file, one name a line, so that the session's incremental pass
# routes them anew; give their count. Nets named in skip, whose wires the caller destroyed already, are
# counted but not touched. A name that is no net, or any other net without wires, stops the session.
proc route_open_nets {prefix path {skip {}}} {
    set in [open $path]
    set names [split [string trim [read $in]] "\n"]
    close $in
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        if {$name in $skip} {
            incr count
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$prefix: open net '$name' of $path is no net of the design"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "$prefix: open net '$name' of $path has no wires"
        }
        odb::dbWire_destroy $wire
        incr count
    }
    puts "$prefix: destroyed the wires of $count open nets from $path, for the incremental pass to route"
    return $count
}

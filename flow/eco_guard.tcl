# Setup guard for the timing ECO's fast-corner sessions
#
# The top's ECO times one corner a session (flow/top_eco.tcl), so its hold repair at FF, in function mode and
# in scan shift, sees only that session's setup slack, which at FF and in shift is hundreds of picoseconds.
# It can then put hold buffers in front of an endpoint that the slow corner's function mode leaves little
# setup slack: eco-5's shift session put eleven in front of a staging register's scan input from scan_in[19],
# which missed setup at SS by 169.2 ps after routing.
#
# The slow-corner session writes each endpoint within the guard of its setup bound, with its slack
# (eco_guard_write). A fast-corner session bounds each of them by a path delay of its own (set_max_delay -to),
# set so that the endpoint's setup slack in that session equals its SS slack times the ratio (a cell's delay at
# FF is about half its delay at SS: 475 against 934 ps on a lane register's path), and never below zero.
# Hold repair keeps setup slack at zero or above where it adds delay, so it adds no more in front of such an
# endpoint than its SS slack allows. The bounds are taken off again after the repair (eco_guard_release), so
# that the session's reports and written database carry none of them.
#
# The bound moves a slack linearly: with set_max_delay D, the slack is D plus the slack under a bound of 0, so
# each endpoint is read once under a bound of 0 and then bounded by its target minus that slack.

# Write the endpoints whose setup slack is below guard_ps, one "pin slack_ps" a line.
proc eco_guard_write {file guard_ps} {
    set ends [find_timing_paths -path_delay max -slack_max $guard_ps \
        -group_path_count 1000000 -endpoint_path_count 1]
    set lines {}
    foreach end $ends {
        lappend lines [list [get_full_name [$end pin]] [format %.1f [expr {[$end slack] * 1e12}]]]
    }
    set out [open $file w]
    foreach line $lines {
        puts $out $line
    }
    close $out
    puts "eco_guard: [llength $lines] endpoints within $guard_ps ps of their setup bound at this corner, written to $file"
    return [llength $lines]
}

# unset_path_exceptions -to takes off every setup exception that ends at the pins it names, the
# constraints' own too (a lane trial: a set_max_delay -to an output port went with the guard's bound, and one
# -from the inputs stayed). The guard therefore refuses constraints with an exception that has -to; the
# top's have none (their only path exceptions start at the reset ports).
proc eco_guard_check_sdc {sdc} {
    set stream [open $sdc r]
    set text [string map {"\\\n" " "} [read $stream]]
    close $stream
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\M.*\s-to\s} $line]} {
            error "eco_guard: $sdc has an exception with -to, which releasing the guard would take off: $line"
        }
    }
}

# Bound each listed endpoint in this session; returns the bounded pins or ports.
proc eco_guard_apply {file ratio} {
    eco_guard_check_sdc $::env(SDC)
    if {![file exists $file]} {
        error "eco_guard: no guard list $file"
    }
    set stream [open $file r]
    set entries {}
    set missing 0
    set unread 0
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            incr unread
            continue
        }
        lassign $line name slack
        set object [get_pins -quiet $name]
        if {[llength $object] == 0} {
            set object [get_ports -quiet $name]
        }
        if {[llength $object] != 1} {
            incr missing
            continue
        }
        lappend entries $object $slack
    }
    close $stream
    if {$unread > 0} {
        error "eco_guard: $unread lines of $file are not 'pin slack_ps'"
    }
    if {$missing > 0} {
        # an endpoint of the slow-corner session that this database no longer has: nothing to bound
        puts "eco_guard: $missing listed endpoints not found in this database"
    }
    if {[llength $entries] == 0} {
        puts "eco_guard: no endpoint to bound"
        return {}
    }
    set objects {}
    foreach {object slack} $entries {
        lappend objects $object
    }
    # each endpoint's slack under a bound of 0
    set_max_delay 0 -to $objects
    set zero {}
    foreach {object slack} $entries {
        set value [get_property $object slack_max]
        if {![string is double -strict $value]} {
            error "eco_guard: no setup slack at [get_full_name $object] under a bound of 0 ($value)"
        }
        lappend zero $value
    }
    unset_path_exceptions -setup -to $objects
    set tightest ""
    foreach {object slack} $entries base $zero {
        set target [expr {max(0.0, $slack * $ratio)}]
        set_max_delay [expr {$target - $base}] -to $object
        if {$tightest eq "" || $target < $tightest} {
            set tightest $target
        }
    }
    puts [format "eco_guard: %d endpoints bounded to their SS setup slack times %s, the tightest to %.1f ps" \
        [llength $objects] $ratio $tightest]
    return $objects
}

# Take the bounds off again and count the bounded endpoints that still miss hold.
proc eco_guard_release {objects} {
    if {[llength $objects] == 0} {
        return
    }
    set short 0
    foreach object $objects {
        set value [get_property $object slack_min]
        if {[string is double -strict $value] && $value < 0} {
            incr short
        }
    }
    unset_path_exceptions -setup -to $objects
    puts "eco_guard: bounds released; $short of [llength $objects] guarded endpoints still miss hold at this corner"
}

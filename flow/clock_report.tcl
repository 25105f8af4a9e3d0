# Clock insertion and skew

# Load the flat design at this corner as the clock-pair report does. Lane registers then count through
# the lane's own netlist and parasitics.
set report_name clock_report
set flat_load_only 1
source flow/flat_timing.tcl

set core_limit 595.0
set divided_limit 714.0
set skew_limit 100.0

# Each sink's insertion delay is the late arrival of the rising clock edge at its clock pin, with the
# constraints' 5% derate. A falling-edge or level-sensitive register would need another edge.
set other_registers [concat [all_registers -fall_clock [all_clocks]] [all_registers -level_sensitive]]
if {[llength $other_registers]} {
    refuse "[llength $other_registers] registers are not rising-edge flip-flops, which this report does not measure"
}

# Record a sink's clock and arrival, or refuse a pin that no single clock reaches.
proc add_sink {pin kind} {
    set name [get_full_name $pin]
    set reaching [get_property $pin clocks]
    if {[llength $reaching] != 1} {
        refuse "$name is reached by [llength $reaching] clocks"
    }
    set clock [get_name [lindex $reaching 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        refuse "$name has no clock arrival ($arrival)"
    }
    dict set ::sinks $name [list $clock $kind $arrival]
    dict set ::sink_of [get_full_name [get_cells -of_objects $pin]] $name
}

# Find the dividers, the registers in the fan-in of a generated clock's source, which belong to the tree.
set dividers {}
foreach clock [all_clocks] {
    if {[$clock is_generated]} {
        foreach source [get_property $clock sources] {
            foreach start [get_fanin -to $source -startpoints_only -flat -trace_arcs enabled] {
                dict set dividers [get_full_name $start] [get_name $clock]
            }
        }
    }
}

# Collect register clock pins, leaving out the dividers.
set sinks {}
set sink_of {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $dividers [get_full_name $pin]]} {
        add_sink $pin register
    }
}
progress "[dict size $sinks] register clock pins, [dict size $dividers] divider registers left out"

# Collect SRAM clock pins.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            add_sink $pin SRAM
        }
    }
}
progress "[llength $srams] SRAMs"
if {$level eq "top" && [llength $srams] == 0} {
    refuse "the top has no SRAM"
}

# Sort the arrivals by clock and kind.
set arrivals {}
dict for {name record} $sinks {
    lassign $record clock kind arrival
    dict lappend arrivals $clock,$kind $arrival
    dict lappend arrivals $clock,all $arrival
}

set lines {}
set failures 0
lappend lines "Clock insertion and skew of xts_$level at $corner, flat, [expr {$estimated ? $disclaimer : "extracted parasitics"}]"
if {$level eq "top"} {
    lappend lines "Insertion counts from the clk_core pin, through the dividers for clk_pkt and clk_dma."
} else {
    lappend lines "Insertion counts from the lane's own clock pins, which is only the lane's share of the top's figure."
}
lappend lines "Each figure is the late arrival of the rising edge at the clock pin, with the 5% derate."
if {[dict size $dividers]} {
    lappend lines "The divider registers are part of the tree and left out: [join [dict keys $dividers] {, }]."
}
if {[llength $srams]} {
    lappend lines "SRAM clock pins load the tree with the SRAMs' typical-only view, so their figures are estimates."
}
lappend lines ""

# Insertion: clk_core sinks within 595 ps, divided clocks' registers and SRAMs within 714 ps
lappend lines "Insertion delay (ps)"
lappend lines [format "%-10s %-9s %7s %8s %8s %8s %7s  %s" clock sinks count min mean max limit result]
foreach clock $clocks {
    set limit [expr {$clock eq "clk_core" ? $core_limit : $divided_limit}]
    if {![dict exists $arrivals $clock,register]} {
        refuse "$clock reaches no register"
    }
    foreach kind {register SRAM} {
        if {![dict exists $arrivals $clock,$kind]} {
            continue
        }
        set values [dict get $arrivals $clock,$kind]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set ok [expr {$high <= $limit}]
        if {!$ok} {
            incr failures
        }
        lappend lines [format "%-10s %-9s %7d %8.1f %8.1f %8.1f %7.0f  %s" $clock ${kind}s [llength $values] $low $mean $high $limit [expr {$ok ? "ok" : "FAIL"}]]
    }
}
lappend lines ""

# Skew within each clock, over its registers and SRAMs
lappend lines "Skew within each clock (ps)"
lappend lines [format "%-10s %7s %8s %7s  %s" clock sinks skew limit result]
foreach clock $clocks {
    set values [dict get $arrivals $clock,all]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set ok [expr {$skew <= $skew_limit}]
    if {!$ok} {
        incr failures
    }
    lappend lines [format "%-10s %7d %8.1f %7.0f  %s" $clock [llength $values] $skew $skew_limit [expr {$ok ? "ok" : "FAIL"}]]
}
lappend lines ""

# Crossing pairs: a register or SRAM of one clock in the timed fan-in of a register or SRAM of the other.
# Case analysis disables the arcs it blocks, so the fan-in follows only enabled arcs.
lappend lines "Crossing register pairs, launch arrival minus capture arrival (ps)"
lappend lines [format "%-10s %-10s %7s %9s %9s %7s  %-7s %s" launch capture pairs lowest highest limit result "worst pair"]
foreach divided [lrange $clocks 1 end] {
    foreach {launch capture} [list clk_core $divided $divided clk_core] {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 100000000 -endpoint_path_count 1]
        set pairs {}
        set skipped 0
        set lowest ""
        set highest ""
        set worst ""
        foreach end $ends {
            set end_pin [$end pin]
            if {[$end_pin is_top_level_port] || ![dict exists $sink_of [get_full_name [$end_pin instance]]]} {
                incr skipped
                continue
            }
            set capture_pin [dict get $sink_of [get_full_name [$end_pin instance]]]
            set capture_arrival [lindex [dict get $sinks $capture_pin] 2]
            foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
                set start_pin [get_full_name $start]
                if {![dict exists $sinks $start_pin] || [lindex [dict get $sinks $start_pin] 0] ne $launch} {
                    continue
                }
                dict set pairs $start_pin,$capture_pin 1
                set difference [expr {[lindex [dict get $sinks $start_pin] 2] - $capture_arrival}]
                if {$lowest eq "" || $difference < $lowest} {
                    set lowest $difference
                }
                if {$highest eq "" || $difference > $highest} {
                    set highest $difference
                }
                if {$worst eq "" || abs($difference) > [lindex $worst 0]} {
                    set worst [list [expr {abs($difference)}] $start_pin $capture_pin]
                }
            }
        }
        set pairs [dict size $pairs]
        progress "$launch to $capture: $pairs register pairs at [expr {[llength $ends] - $skipped}] endpoints, $skipped port or clock-gate endpoints left out"
        if {$pairs == 0} {
            incr failures
            lappend lines [format "%-10s %-10s %7d %9s %9s %7.0f  %-7s" $launch $capture 0 none none $skew_limit FAIL]
            continue
        }
        set ok [expr {[lindex $worst 0] <= $skew_limit}]
        if {!$ok} {
            incr failures
        }
        lappend lines [format "%-10s %-10s %7d %9.1f %9.1f %7.0f  %-7s %s" $launch $capture $pairs $lowest $highest $skew_limit \
            [expr {$ok ? "ok" : "FAIL"}] "[lindex $worst 1] to [lindex $worst 2]"]
    }
}
lappend lines ""

set verdict [expr {$failures ? "FAIL ($failures rows)" : "PASS"}]
if {$estimated} {
    set verdict "$verdict, $disclaimer"
}
lappend lines "clock_report: $verdict"

file mkdir $report_dir
set report_file $report_dir/clock_report_$corner.txt
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]

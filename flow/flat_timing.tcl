# Flat clock-pair timing

# Name the report in its lines. Another report that sources this file to load the design sets its own.
if {![info exists report_name]} {
    set report_name flat_timing
}

# Print a miss and stop, so that make sees the report fail.
proc refuse {message} {
    puts "$::report_name: FAIL $message"
    exit 1
}

# Return an environment setting, or refuse without it.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        refuse "$name is not set"
    }
    return $::env($name)
}

# Return a file named by a setting, or refuse if it can't be read.
proc input_file {name} {
    set path [setting $name]
    if {![file readable $path]} {
        refuse "$name: no file at $path"
    }
    return $path
}

set step [expr {[info exists ::env(REPORT_STEP)] ? $::env(REPORT_STEP) : "corner"}]
set level [setting REPORT_LEVEL]
set report_dir [setting REPORT_DIR]
if {$level ni {lane top}} {
    refuse "REPORT_LEVEL is '$level', not lane or top"
}
set clocks [dict get {lane {clk_core clk_pkt} top {clk_core clk_pkt clk_dma}} $level]
set estimated [expr {[info exists ::env(TOP_SPEF_ESTIMATED)] && $::env(TOP_SPEF_ESTIMATED) eq "1"}]
set disclaimer "top wires estimated from placement, not a sign-off figure"

# ------------------------------------------------------------------ estimate
# Write the top's wires as estimated from placement, for development before the top is routed. This
# step runs in openroad on the top's database; every figure that rests on it says so.
if {$step eq "estimate"} {
    set database [input_file TOP_DB]
    set spef [setting TOP_SPEF]
    puts "flat_timing: estimating the top's wires from $database ($disclaimer)"
    foreach lib [concat [setting LIBS_SS] [setting SRAM_LIBS]] {
        read_liberty $lib
    }
    read_db $database
    source [setting PLATFORM]/setRC.tcl
    file delete $spef
    estimate_parasitics -placement -spef_file $spef
    if {![file exists $spef] || [file size $spef] == 0} {
        refuse "estimate_parasitics wrote no $spef"
    }
    puts "flat_timing: wrote $spef ($disclaimer)"
    exit 0
}

# ------------------------------------------------------------------ table
# Join the setup figures at SS and the hold figures at FF into one table and judge them.
if {$step eq "table"} {
    set table_file [setting REPORT_TABLE]
    set figures {}
    set notes {}
    foreach corner {SS FF} {
        set path $report_dir/clock_pairs_$corner.tsv
        if {![file readable $path]} {
            refuse "no $corner figures at $path"
        }
        set stream [open $path]
        while {[gets $stream line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] eq "pair" && [llength $fields] == 5
                && [string is integer -strict [lindex $fields 3]]
                && ([string is double -strict [lindex $fields 4]] || [lindex $fields 4] eq "none")} {
                dict set figures $corner [lindex $fields 1],[lindex $fields 2] [lrange $fields 3 4]
            } elseif {[lindex $fields 0] eq "note" && [llength $fields] == 2} {
                dict lappend notes $corner [lindex $fields 1]
            } else {
                refuse "unparsed line in $path: $line"
            }
        }
        close $stream
    }

    # Rows: every ordered pair of distinct clocks, then each clock within itself, then every endpoint.
    set rows {}
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch ne $capture} {
                lappend rows [list $launch $capture]
            }
        }
    }
    foreach clock $clocks {
        lappend rows [list $clock $clock]
    }
    lappend rows {* *}

    set lines {}
    lappend lines "Clock pairs of xts_$level, timed flat (setup at SS, hold at FF)"
    foreach corner {SS FF} {
        foreach note [expr {[dict exists $notes $corner] ? [dict get $notes $corner] : {}}] {
            lappend lines "  $corner: $note"
        }
    }
    lappend lines "Limit: every slack at least 0 ps, and every pair has timed endpoints."
    lappend lines ""
    lappend lines [format "%-14s %-10s %12s %14s %12s %14s  %s" launch capture "endpoints SS" "setup SS (ps)" "endpoints FF" "hold FF (ps)" result]
    set failures 0
    foreach row $rows {
        lassign $row launch capture
        set cells {}
        set ok 1
        foreach corner {SS FF} {
            set key $launch,$capture
            if {![dict exists $figures $corner $key]} {
                refuse "no $corner figures for $launch to $capture"
            }
            lassign [dict get $figures $corner $key] count worst
            if {$count == 0 || $worst eq "none" || $worst < 0} {
                set ok 0
            }
            lappend cells $count [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]
        }
        if {!$ok} {
            incr failures
        }
        if {$launch eq "*"} {
            set launch "every endpoint"
            set capture ""
        }
        lappend lines [format "%-14s %-10s %12s %14s %12s %14s  %s" $launch $capture {*}$cells [expr {$ok ? "ok" : "FAIL"}]]
    }
    lappend lines ""
    set verdict [expr {$failures ? "FAIL ($failures rows)" : "PASS"}]
    if {$estimated} {
        set verdict "$verdict, $disclaimer"
    }
    lappend lines "flat_timing: $verdict"

    file mkdir [file dirname $table_file]
    set stream [open $table_file w]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
    exit [expr {$failures ? 1 : 0}]
}

# ------------------------------------------------------------------ load
if {$step ne "corner"} {
    refuse "REPORT_STEP is '$step', not estimate, corner or table"
}
set corner [setting CORNER]
set started [clock seconds]

# Find every input before the long steps start.
set lane_netlist [input_file LANE_NETLIST]
set lane_spef [input_file LANE_SPEF]
if {$level eq "top"} {
    set top_netlist [input_file TOP_NETLIST]
    set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
    if {$top_spef eq "" || ![file readable $top_spef]} {
        refuse "no parasitics of the top at '$top_spef'; the top is not extracted"
    }
}

# Report progress with the time since the session started.
proc progress {message} {
    puts "$::report_name: [expr {[clock seconds] - $::started}] s $message"
}

# Liberty of the standard cells at this corner, and the SRAMs' only view
sta::suppress_msg 1212
foreach lib [concat [setting LIBS_$corner] [setting SRAM_LIBS]] {
    if {![file readable $lib]} {
        refuse "no Liberty file at $lib"
    }
    read_liberty $lib
}
progress "read the Liberty views at $corner"

# Link the top with each lane copy as a hierarchy of its own, from the lane's netlist.
sta::suppress_msg 198
if {$level eq "top"} {
    read_verilog $top_netlist
    read_verilog $lane_netlist
    link_design xts_top
} else {
    read_verilog $lane_netlist
    link_design xts_lane
}
progress "linked xts_$level"

# Fill, decap and tap cells have no Liberty view. Any other cell without one would leave paths untimed.
set unknown {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set inst [$leaves next]
    if {[$inst liberty_cell] eq "NULL"} {
        set master [get_property $inst ref_name]
        if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            dict incr unknown $master
        }
    }
}
$leaves finish
if {[dict size $unknown]} {
    refuse "cells without a Liberty view: $unknown"
}

# Read the top's parasitics first and then each lane copy's. A net that crosses a lane's edge is joined
# at the lane pin only in this order, since reading the top replaces the whole network of its net.
if {$level eq "top"} {
    set lanes [get_cells -filter "ref_name == xts_lane" *]
    if {[llength $lanes] != 8} {
        refuse "[llength $lanes] instances of xts_lane in the top, expected 8"
    }
    read_spef $top_spef
    progress "read $top_spef[expr {$estimated ? " ($disclaimer)" : ""}]"
    foreach lane $lanes {
        set path [get_full_name $lane]
        read_spef -path $path $lane_spef
        progress "read $lane_spef into $path"
    }
} else {
    read_spef $lane_spef
    progress "read $lane_spef"
}

# Every driver with a load must be annotated, and no net may be annotated in part.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set section ""
set bare {}
set partial {}
foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section bare
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
        set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
        lappend $section $name
    } elseif {[string trim $line] ne ""} {
        refuse "unparsed annotation line: $line"
    }
}
if {$section ne "partial"} {
    refuse "the annotation report has no section on partly annotated drivers"
}
set loaded {}
foreach name $bare {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        refuse "the annotation report names a pin $name that can't be found"
    }
    if {[llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
        lappend loaded $name
    }
}
if {[llength $loaded] || [llength $partial]} {
    refuse "[llength $loaded] drivers with loads have no parasitics ([lrange $loaded 0 4]), [llength $partial] are annotated in part ([lrange $partial 0 4])"
}
progress "every driver with a load is annotated ([llength $bare] without a load are not)"

# Constraints of the functional mode, with the built tree's propagated clocks
set ::clock_tree_built 1
set sdc constraints/xts_$level.func.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        refuse "$sdc defines no clock $clock"
    }
}
progress "read $sdc"

# Every register must see a clock, or its paths go untimed.
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin clocks] eq ""} {
        incr unclocked
    }
}
if {$unclocked} {
    refuse "$unclocked registers see no clock"
}

# Stop here when another report only needs the loaded design.
if {[info exists ::flat_load_only]} {
    return
}

# ------------------------------------------------------------------ pairs
set check [dict get {SS max FF min} $corner]
set figures_file $report_dir/clock_pairs_$corner.tsv
file mkdir $report_dir
set stream [open $figures_file w]
set source [expr {$level eq "top" ? "[file tail $top_netlist] and 8 x [file tail $lane_netlist]" : [file tail $lane_netlist]}]
puts $stream "note\t[expr {$check eq "max" ? "setup" : "hold"}] on $source, [expr {$estimated ? $disclaimer : "extracted parasitics"}]"

# Count the endpoints of each launch and capture clock and take the worst slack among them.
foreach launch [concat $clocks *] {
    foreach capture [concat $clocks *] {
        if {($launch eq "*") != ($capture eq "*")} {
            continue
        }
        if {$launch eq "*"} {
            set ends [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
        } else {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
                -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
        }
        set worst none
        if {[llength $ends]} {
            set worst [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
        }
        puts $stream "pair\t$launch\t$capture\t[llength $ends]\t$worst"
        progress "$launch to $capture: [llength $ends] endpoints, worst [expr {$check eq "max" ? "setup" : "hold"}] slack $worst ps"
    }
}
close $stream
progress "wrote $figures_file"

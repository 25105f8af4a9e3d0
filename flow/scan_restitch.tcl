# Scan chains along the clock tree's leaves (the top's clock stage, after the tree is built)
#
# Chains stitched by place alone join flops on different branches of the clock tree, which share only the
# trunk, so nearly every scan hop misses hold by the branches' spread and the derates on their separate
# clock paths (cts-5: 7,800 of 10,449 hold misses at FF). Here the top's own chains are stitched again in
# the order of the tree: by clock, then by branch, then by leaf net, each in nearest-neighbour order by
# place, and cut into the same number of equal chains between the same ports. Buffers left without a load
# on the old scan nets are removed. It edits the database only; run it before the timer reads the design
# (cts-6 stopped in repair_design with ORD-2018 when it ran after the tree in the same session).
#
# restitch_along_leaves CHAINS FIRST_PORT

proc restitch_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# The branch buffer (clk_local_buf_*, clk_gates_buf_*) above a register's clock net.
proc restitch_branch {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [restitch_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        if {[string match clk_local_buf_* $name] || [string match clk_gates_buf_* $name]} {
            return $name
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set input [$driver findITerm CLK]
        } else {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The clock a branch buffer hangs on: the bypass mux above it, or the clk_core port.
proc restitch_clock {inst} {
    for {set depth 0} {$depth < 60} {incr depth} {
        if {[regexp {^u_clocks\.u_(pkt|dma)_mux\.u_cell$} [$inst getName] -> clock]} {
            return clk_$clock
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        foreach term [$net getBTerms] {
            if {[$term getName] eq "clk_core"} {
                return clk_core
            }
        }
        set inst [restitch_driver $net]
        if {$inst eq ""} {
            return ""
        }
    }
    return ""
}

# Items {x y ...} in greedy nearest-neighbour order from the point (x, y); returns {order x y} with
# the point where the order ends.
proc restitch_nearest {items x y} {
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_d -1
        set index 0
        foreach item $items {
            set d [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best_d < 0 || $d < $best_d} {
                set best_d $d
                set best $index
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        set x [lindex $item 0]
        set y [lindex $item 1]
        lappend order $item
    }
    return [list $order $x $y]
}

proc restitch_centre {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 0]}]
        set sy [expr {$sy + [lindex $item 1]}]
    }
    return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

proc restitch_along_leaves {chains first_port} {
    set block [ord::get_db_block]
    array set branch_clock {}
    array set branches_of {}
    array set leaves_of {}
    array set flops_of {}
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set branch [restitch_branch $clock_net]
        if {$branch eq ""} {
            error "scan_restitch: no branch above [$inst getName]"
        }
        if {![info exists branch_clock($branch)]} {
            set clock [restitch_clock [$block findInst $branch]]
            if {$clock eq ""} {
                error "scan_restitch: no clock above $branch"
            }
            set branch_clock($branch) $clock
            lappend branches_of($clock) $branch
        }
        set leaf "$branch [$clock_net getName]"
        if {![info exists flops_of($leaf)]} {
            lappend leaves_of($branch) $leaf
        }
        lassign [$inst getLocation] x y
        lappend flops_of($leaf) [list $x $y $inst]
        incr count
    }

    # The chains run from the latest clock to the earliest at the trees' targets (clk_pkt, clk_dma,
    # clk_core), so that a hop between clocks never launches earlier than it captures. Branches, then
    # the leaves of a branch, then the flops of a leaf each follow the nearest one to where the chain
    # stands, from the core's west end.
    set x [[$block getCoreArea] xMin]
    set y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set flops {}
    set clocks {}
    foreach clock {clk_pkt clk_dma clk_core} {
        if {![info exists branches_of($clock)]} {
            continue
        }
        lappend clocks $clock
        set items {}
        foreach branch $branches_of($clock) {
            set all {}
            foreach leaf $leaves_of($branch) {
                set all [concat $all $flops_of($leaf)]
            }
            lappend items [concat [restitch_centre $all] [list $branch]]
        }
        lassign [restitch_nearest $items $x $y] branch_order
        foreach item $branch_order {
            set branch [lindex $item 2]
            set items {}
            foreach leaf $leaves_of($branch) {
                lappend items [concat [restitch_centre $flops_of($leaf)] [list $leaf]]
            }
            lassign [restitch_nearest $items $x $y] leaf_order
            foreach leaf_item $leaf_order {
                set leaf [lindex $leaf_item 2]
                lassign [restitch_nearest $flops_of($leaf) $x $y] order x y
                foreach flop $order {
                    lappend flops [list $branch $clock [lindex $flop 0] [lindex $flop 1] [lindex $flop 2]]
                }
            }
        }
    }
    if {[llength $flops] != $count} {
        error "scan_restitch: ordered [llength $flops] of $count flops (clocks found: $clocks)"
    }

    # each chain's ends: the net behind scan_in's input buffer, and the input of scan_out's output buffer
    set ends {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [expr {$first_port + $chain}]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan_restitch: no scan_in\[$port\] or scan_out\[$port\] port"
        }
        set head [$scan_in getNet]
        foreach pin [$head getITerms] {
            if {[regexp {^BUF} [[[$pin getInst] getMaster] getName]]} {
                set head [[[$pin getInst] findITerm Y] getNet]
            }
        }
        set tail [restitch_driver [$scan_out getNet]]
        if {$tail eq "" || ![regexp {^BUF} [[$tail getMaster] getName]]} {
            error "scan_restitch: scan_out\[$port\] has no output buffer"
        }
        lappend ends [list $head [$tail findITerm A]]
    }

    foreach flop $flops {
        set pin [[lindex $flop 4] findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
    }
    set length [expr {int(ceil([llength $flops] / double($chains)))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [lindex $ends $chain] previous tail_pin
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set changes 0
        set last ""
        set px 0
        set py 0
        set length_sum 0
        set longest 0
        foreach flop $members {
            set inst [lindex $flop 4]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
            set hop [expr {abs([lindex $flop 2] - $px) + abs([lindex $flop 3] - $py)}]
            set px [lindex $flop 2]
            set py [lindex $flop 3]
            if {$last ne ""} {
                set length_sum [expr {$length_sum + $hop}]
                set longest [expr {max($longest, $hop)}]
            }
            if {[lindex $flop 0] ne $last} {
                incr changes
                set last [lindex $flop 0]
            }
        }
        $tail_pin disconnect
        $tail_pin connect $previous
        puts "scan_restitch: chain $chain has [llength $members] flops, $changes branches, hops [format %.0f [expr {$length_sum / double([$block getDbUnitsPerMicron])}]] um in all and [format %.1f [expr {$longest / double([$block getDbUnitsPerMicron])}]] um at most, scan_in\[[expr {$first_port + $chain}]\] to scan_out\[[expr {$first_port + $chain}]\]"
    }

    # buffers of the old scan nets that now drive nothing
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set again 1
            }
        }
    }
    puts "scan_restitch: [llength $flops] flops in $chains chains, $removed buffers without a load removed"
}

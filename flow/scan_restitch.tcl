# Scan chains along the clock tree's leaves (the top's clock stage, after the tree is built)
#
# Chains stitched by place alone join flops on different branches of the clock tree, which share only the
# trunk, so nearly every scan hop misses hold by the branches' spread and the derates on their separate
# clock paths (cts-5: 7,800 of 10,449 hold misses at FF). Here the top's own chains are stitched again in
# the order of the tree: by branch, then by leaf net, then by place, and cut into the same number of
# equal chains between the same ports. Buffers left without a load on the old scan nets are removed.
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

proc restitch_along_leaves {chains first_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set branch [restitch_branch $clock]
        if {$branch eq ""} {
            error "scan_restitch: no branch above [$inst getName]"
        }
        lassign [[restitch_driver $clock] getLocation] leaf_x leaf_y
        lassign [$inst getLocation] x y
        lappend flops [list $branch $leaf_x $leaf_y [$clock getName] $x $y $inst]
    }
    # branch, then leaf by place, then flop by place
    foreach {index type} {5 -integer 4 -integer 3 -ascii 2 -integer 1 -integer 0 -ascii} {
        set flops [lsort $type -index $index $flops]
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
        set pin [[lindex $flop 6] findITerm SI]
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
        foreach flop $members {
            set inst [lindex $flop 6]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
            if {[lindex $flop 0] ne $last} {
                incr changes
                set last [lindex $flop 0]
            }
        }
        $tail_pin disconnect
        $tail_pin connect $previous
        puts "scan_restitch: chain $chain has [llength $members] flops and $changes branches, scan_in\[[expr {$first_port + $chain}]\] to scan_out\[[expr {$first_port + $chain}]\]"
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

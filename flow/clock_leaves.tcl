# Clock leaves: far sinks and SRAM clock pins
#
# The tree builder clusters sinks only on nets of more than 200, so on the top's gated nets and tap nets
# (12 to 185 sinks) each level halves a branch, and a gate's few outlying registers hang on a leaf of the
# bulk, 51 to 154 um from its buffer. Those leaves, and the SRAM clock pins (25 fF each) joined to leaves
# after the tree was built, gave 92 clock pins over 60 ps of slew at TT on route-6. This step moves each
# leaf buffer to the median place of its registers, then gives every sink still far from its buffer, and
# every SRAM clock pin on a leaf, a buffer of its own beside it, fed from the leaf buffer's own input so
# that no level is added.

proc leaf_new_buffer {input x y} {
    incr ::leaf_count
    set inst [odb::dbInst_create $::leaf_block [$::leaf_db findMaster BUFx12f_ASAP7_75t_L] clk_far_buf_$::leaf_count]
    set net [odb::dbNet_create $::leaf_block clk_far_net_$::leaf_count]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc leaf_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# limit_um: a sink farther than this from its leaf buffer (Manhattan) moves; group_um: far sinks this close
# to a group's first sink share its buffer; relocate_um: a leaf buffer this far from its registers' median
# place moves there first.
proc buffer_far_sinks {limit_um group_um relocate_um} {
    set ::leaf_block [ord::get_db_block]
    set ::leaf_db [ord::get_db]
    set ::leaf_count 0
    set dbu [$::leaf_block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    set span [expr {$group_um * $dbu}]

    # the tree builder's buffers' nets
    set leaves {}
    foreach net [$::leaf_block getNets] {
        set driver [leaf_driver $net]
        if {$driver ne "" && [string match clkbuf_* [$driver getName]]} {
            lappend leaves $net
        }
    }

    set relocated 0
    set added 0
    set moved 0
    foreach net $leaves {
        set driver [leaf_driver $net]

        # Move a last-level buffer to its registers' median place.
        set xs {}
        set ys {}
        set last_level 1
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[string match clkbuf_* [$inst getName]]} {
                set last_level 0
                break
            }
            if {[string match clkload* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {$last_level && [llength $xs] > 0} {
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set middle [expr {[llength $xs] / 2}]
            set mx [lindex $xs $middle]
            set my [lindex $ys $middle]
            lassign [$driver getLocation] ox oy
            if {abs($mx - $ox) + abs($my - $oy) > $relocate_um * $dbu} {
                $driver setLocation $mx $my
                $driver setPlacementStatus PLACED
                incr relocated
            }
        }

        # far sinks and SRAM clock pins
        lassign [$driver getLocation] dx dy
        set far {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            if {[string match fakeram* [[$inst getMaster] getName]]} {
                set box [$pin getBBox]
                lappend far [list [$box xCenter] [$box yCenter] $pin]
            } elseif {abs($x - $dx) + abs($y - $dy) > $limit} {
                lappend far [list $x $y $pin]
            }
        }

        # Give each group of them a buffer beside the leaf buffer's own.
        set far [lsort -integer -index 0 $far]
        set input [[$driver findITerm A] getNet]
        while {[llength $far] > 0} {
            lassign [lindex $far 0] fx fy
            set group {}
            set rest {}
            foreach item $far {
                lassign $item x y
                if {abs($x - $fx) + abs($y - $fy) <= $span} {
                    lappend group $item
                } else {
                    lappend rest $item
                }
            }
            set far $rest
            set sx 0
            set sy 0
            foreach item $group {
                incr sx [lindex $item 0]
                incr sy [lindex $item 1]
            }
            set n [llength $group]
            set local [leaf_new_buffer $input [expr {$sx / $n}] [expr {$sy / $n}]]
            foreach item $group {
                set pin [lindex $item 2]
                $pin disconnect
                $pin connect $local
            }
            incr added
            incr moved $n
        }
    }
    puts "clock_leaves: $relocated leaf buffers moved to their registers' median place (more than $relocate_um um away)"
    puts "clock_leaves: $moved sinks moved onto $added buffers of their own (beyond $limit_um um, groups of $group_um um)"
    return $added
}

# Skew trim on the routed top, in the timing ECO's slow-corner session.
#
# The tree's own trim (flow/skew_trim.tcl) works on placement parasitics. Routed and extracted, route-11's
# first routing stage spread the registers more: clk_pkt's skew rose from 89.6 to 111.0 ps at SS and
# clk_core's from 40.7 to 96.8 ps, against 100 ps. This step moves the early registers of each leaf net onto
# a buffer of their own beside them, as the tree's trim does, but times them on the parasitics that the
# session has read (the routed database's SPEF) and estimates none, since an estimate would replace the
# extracted wires of every net. The new nets have no parasitics until the ECO's routing is extracted, so a
# round after the first sees the new buffers' delays without their short wires.
#
# Delaying an early clk_core register takes it towards the divided clocks' registers, which arrive later,
# so it helps the crossings too; an early divided-clock register is only brought within its window of its
# clock's latest register, which leaves it no later than the divided clock's other registers.
# The arrivals come from skew_trim_arrivals, and the buffers from skew_trim_cell (flow/skew_trim.tcl).
source flow/skew_trim.tcl

proc eco_skew_trim {windows rounds guard} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added 0
    set reference [dict create]
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        set groups [dict create]
        set arrivals [skew_trim_arrivals]
        if {[dict size $arrivals] == 0} {
            error "eco_skew_trim: no register clock arrivals"
        }
        dict for {clock pins} $arrivals {
            if {![dict exists $windows $clock]} {
                error "eco_skew_trim: no window for $clock"
            }
            set window [dict get $windows $clock]
            set latest [tcl::mathfunc::max {*}[dict values $pins]]
            set earliest [tcl::mathfunc::min {*}[dict values $pins]]
            if {![dict exists $reference $clock]} {
                dict set reference $clock $latest
            }
            set limit [dict get $reference $clock]
            set early 0
            set held 0
            dict for {pin ps} $pins {
                if {$ps < $limit - $window} {
                    incr early
                    if {$ps > $limit - $guard} {
                        incr held
                        continue
                    }
                    set iterm [sta::sta_to_db_pin $pin]
                    dict lappend groups [[$iterm getNet] getName] $iterm
                }
            }
            puts "eco_skew_trim: round $round $clock latest [format %.1f $latest] ps (before the step [format %.1f $limit] ps) skew [format %.1f [expr {$latest - $earliest}]] ps, $early registers early, $held of them within the guard"
        }
        if {[dict size $groups] == 0 || $round > $rounds} {
            break
        }
        dict for {name iterms} $groups {
            # a buffer at the centre of the group's registers drives them alone
            set xs 0
            set ys 0
            foreach iterm $iterms {
                lassign [[$iterm getInst] getLocation] x y
                incr xs $x
                incr ys $y
            }
            set n [llength $iterms]
            incr added
            set inst [odb::dbInst_create $block [$db findMaster [skew_trim_cell $n]] eco_skew_trim_buf_$added]
            if {$inst eq "NULL"} {
                error "eco_skew_trim: could not create eco_skew_trim_buf_$added"
            }
            set net [odb::dbNet_create $block eco_skew_trim_net_$added]
            $net setSigType CLOCK
            [$inst findITerm A] connect [$block findNet $name]
            [$inst findITerm Y] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            $inst setLocation [expr {$xs / $n}] [expr {$ys / $n}]
            $inst setPlacementStatus PLACED
        }
    }
    puts "eco_skew_trim: $added buffers added"
    return $added
}

# Skew trim: delay the registers that hang early on the clock trees.
#
# The tree builder drives a few registers from the upper levels of its trees, on nets that also drive the
# deeper levels, so that they arrive well before the rest of their clock (cts-9: six clk_pkt registers of
# staging bank 2 at 506 ps against 711 ps at SS). A delay ahead of the whole net would delay the deeper
# levels too. This step moves each early group of registers, the early registers of one net, onto a buffer of
# their own beside them, sized by the group, and repeats until every register of each clock lies within its
# window of the clock's latest register as it was before the step, at the first corner of CORNERS, or until
# the given rounds are spent. A register within the guard of that latest arrival is left where it is, so
# that no buffer takes a register past it. The windows are a list of clock and ps (SKEW_TRIM_PS).
#
# clk_core's window is narrow: its registers arrive up to 130 ps before the divided clocks' registers that
# they exchange data with (cts-9), and every clk_core register brought up towards its clock's latest
# arrival, which stays inside the 595 ps limit, takes that much off the skew at the crossings.
# The lanes' clock pins and the dividers are left out, as in the stage reports (flow/report.tcl).
proc skew_trim_arrivals {} {
    set corner [lindex $::env(CORNERS) 0]
    set result [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set inst [$pin instance]
            if {[get_name [$inst liberty_cell]] eq "xts_lane" || [string match u_clocks.*divider* [get_full_name $inst]]} {
                continue
            }
            if {[dict exists $corners $corner]} {
                dict set result $clock $pin [expr {[dict get $corners $corner] * 1e12}]
            }
        }
    }
    return $result
}

# the buffer for a group of n registers
proc skew_trim_cell {n} {
    if {$n <= 4} {
        return BUFx2_ASAP7_75t_L
    } elseif {$n <= 12} {
        return BUFx4f_ASAP7_75t_L
    }
    return BUFx12f_ASAP7_75t_L
}

proc skew_trim {windows rounds guard} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added 0
    set reference [dict create]
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        estimate_parasitics -placement
        set groups [dict create]
        dict for {clock pins} [skew_trim_arrivals] {
            if {![dict exists $windows $clock]} {
                error "skew_trim: no window for $clock"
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
            puts "skew_trim: round $round $clock latest [format %.1f $latest] ps (before the step [format %.1f $limit] ps) skew [format %.1f [expr {$latest - $earliest}]] ps, $early registers early, $held of them within the guard"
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
            set inst [odb::dbInst_create $block [$db findMaster [skew_trim_cell $n]] skew_trim_buf_$added]
            set net [odb::dbNet_create $block skew_trim_net_$added]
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
    puts "skew_trim: $added buffers added"
    return $added
}

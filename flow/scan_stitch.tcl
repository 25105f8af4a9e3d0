# Scan chain stitching
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

# Order the scan flops by location, in 10 um bands from south to north that run west to east and back,
# so that each link is short.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / (10.0 * [$block getDbUnitsPerMicron]))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# Return the net on a flop's QN, creating one if the output is unused.
proc scan_output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# The clock port behind a flop's clock pin, through buffers and clock gates, or "".
proc scan_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# With SCAN_CLOCK_ORDER, each chain takes its flops clock by clock in that order, so that a chain crosses
# between clocks once: a lane's clk_pkt pin lags its clk_core pin, and each hop from clk_core to clk_pkt needs
# that lag as hold delay.
proc scan_order_by_clock {members} {
    if {![info exists ::env(SCAN_CLOCK_ORDER)]} {
        return $members
    }
    set ordered {}
    set rest $members
    foreach clock $::env(SCAN_CLOCK_ORDER) {
        set others {}
        foreach member $rest {
            if {[scan_clock_of [lindex $member 2]] eq $clock} {
                lappend ordered $member
            } else {
                lappend others $member
            }
        }
        set rest $others
    }
    if {[llength $rest] > 0} {
        error "scan_stitch: [llength $rest] flops on no clock of SCAN_CLOCK_ORDER, e.g. [[lindex $rest 0 2] getName]"
    }
    return $ordered
}

# Cut the whole list into equal chains, each from scan_in[N] to scan_out[N].
set length [expr {int(ceil(double($flop_count) / $chain_count))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set members [scan_order_by_clock [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no scan_in\[$port\] or scan_out\[$port\] port"
    }
    set previous [$scan_in getNet]
    foreach member $members {
        set inst [lindex $member 2]
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $previous
        set previous [scan_output_net $inst]
    }

    # Take scan_out off its tie and drive it from the last flop. Remove the tie buffer left without a load.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
    }
    puts "scan_stitch: chain $chain has [llength $members] flops, scan_in\[$port\] to scan_out\[$port\]"
}

# Top clock tree steps around the tree builder

# The tree builder puts SRAMs on the macro tree with the lanes, which clocks them far from their
# registers. Take their clock pins off before it runs and hang each on a leaf of the register tree after.
proc cts_before {} {
    set ::sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm clk]
        lappend ::sram_clocks [list $inst [[$pin getNet] getName]]
        $pin disconnect
    }
    puts "cts: [llength $::sram_clocks] SRAM clock pins taken off the tree builder's nets"

    # Take the dividers and the bypass inputs off too, so that they hang on the root net and not
    # at the end of the clk_core register tree, 540 ps down.
    set ::root_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match u_clocks.*divider* $name]} {
            set pin [$inst findITerm CLK]
        } elseif {[string match u_clocks.u_*_mux.u_cell $name]} {
            set pin [$inst findITerm B1]
        } else {
            continue
        }
        lappend ::root_pins $pin
        $pin disconnect
    }
    puts "cts: [llength $::root_pins] divider and bypass pins taken off clk_core"
}

# Return 1 if the net is reached from the root net through clock buffers and inverters alone.
proc on_root_tree {net root} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} {
            return 0
        }
        set net $input
    }
    return 0
}

proc cts_after {} {
    set block [ord::get_db_block]

    # Join the dividers and bypass inputs to the clock pin's own net.
    set root [$block findNet clk_core]
    foreach pin $::root_pins {
        $pin connect $root
    }

    # Collect the register clock pins with their places.
    set sinks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDFH|DFFH|DFFL|ASYNC)} $master]} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend sinks [list $x $y [$pin getNet]]
    }

    # Join each SRAM to the leaf net of the nearest register on its own clock's tree.
    foreach entry $::sram_clocks {
        lassign $entry inst root
        set box [$inst getBBox]
        set pin_box [[$inst findITerm clk] getBBox]
        set sx [$pin_box xCenter]
        set sy [$pin_box yCenter]
        set ranked {}
        foreach sink $sinks {
            lassign $sink x y net
            lappend ranked [list [expr {abs($x - $sx) + abs($y - $sy)}] $net]
        }
        set joined 0
        foreach candidate [lsort -integer -index 0 $ranked] {
            set net [lindex $candidate 1]
            if {[on_root_tree $net $root]} {
                [$inst findITerm clk] connect $net
                puts "cts: [$inst getName] clock joined to [$net getName], [format %.1f [expr {[lindex $candidate 0] / double([$block getDbUnitsPerMicron])}]] um away"
                set joined 1
                break
            }
        }
        if {!$joined} {
            error "cts: no leaf of $root found for [$inst getName]"
        }
    }
}

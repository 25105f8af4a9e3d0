# Port pins at the layer's own width
#
# The kit's M4 asks 72 nm of spacing from any shape wider than 24 nm (its spacing table), and its width table
# allows 24 nm and then 120 nm. The top's floorplan drew its west and east M4 pins 32 nm wide up to route-11,
# so the router's wire two tracks below a pin, 68 nm away, broke that spacing at the pin: route-11's first
# routing stage left 271 M4 violations within 0.25 um of the die's edge on 220 port nets (230 spacing, 41
# end-of-line keep-out), and route-12's repair step, which rips up the nets at each violation, left 79 nets
# open (DRT-0206), all of them among those 220.
#
# conform_port_pins draws again every port pin whose narrow side differs from its layer's width, with that
# side at the layer's width and the long side and centre kept, and gives the count; supply ports are left
# as the grid drew them. The wires stay: the
# router's vias into such a pin stand on its track, at its centre. A pin of more than one shape, or off a
# routing layer, stops the session.
proc conform_port_pins {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes $box
            }
        }
        if {[llength $boxes] == 0} {
            continue
        }
        if {[llength $boxes] != 1} {
            error "$prefix: port [$bterm getName] has [llength $boxes] pin shapes, not one"
        }
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            error "$prefix: port [$bterm getName] has its pin on [$layer getName], not a routing layer"
        }
        set width [$layer getWidth]
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        if {min($dx, $dy) == $width} {
            continue
        }
        # The new shape keeps the centre and the long side exactly: the pin's shape is drawn afresh in the
        # database, since place_pin may move a pin to another track (PPL-0070), away from its wires.
        if {$dx < $dy} {
            set half [expr {$width / 2}]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set rect [list [expr {$centre - $half}] [$box yMin] [expr {$centre - $half + $width}] [$box yMax]]
        } else {
            set half [expr {$width / 2}]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set rect [list [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre - $half + $width}]]
        }
        set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
        odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$rect
        $bpin setPlacementStatus $status
        incr count
    }
    puts "$prefix: $count port pins drawn again at their layer's width"
    return $count
}

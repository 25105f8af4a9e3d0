# Kit views
set platform $::env(PLATFORM)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Liberty at one corner, or at each of CORNERS in a timing corner of its own
source $platform/liberty_suppressions.tcl
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    set corner $::env(CORNER)
    foreach lib $::env(LIBS_$corner) {
        read_liberty $lib
    }
    foreach lib $::env(MACRO_LIBS_$corner) {
        read_liberty $lib
    }
}

set_thread_count $::env(THREADS)

# Keep sites free beside every cell where pin access crowds M2 (the top, PLACE_PADDING_SITES)
if {[info exists ::env(PLACE_PADDING_SITES)] && $::env(PLACE_PADDING_SITES) > 0} {
    set_placement_padding -global -left $::env(PLACE_PADDING_SITES) -right $::env(PLACE_PADDING_SITES)
}

# Read the constraints with scan_en left free. Repair then gives the enable its buffer tree and
# fixes hold on the shift paths too, while sign-off holds scan_en in each mode by case analysis.
proc read_flow_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_en]
}

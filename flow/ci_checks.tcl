# Placed-design checks for CI
source flow/platform.tcl
set dir $::env(STAGE_DIR)
set failures 0

# Report one check and count a miss.
proc verdict {ok name detail} {
    global failures
    if {$ok} {
        puts "check: PASS $name ($detail)"
    } else {
        puts "check: FAIL $name ($detail)"
        incr failures
    }
}

read_db $dir/4_place.odb
set block [ord::get_db_block]

# Read the constraints into a log of their own, where a pattern that matches nothing leaves a warning.
set sdc_log $dir/ci_sdc.log
sta::redirect_file_begin $sdc_log
set sdc_error [catch {read_sdc $::env(SDC)} sdc_message]
sta::redirect_file_end
verdict [expr {!$sdc_error}] "constraints read" [expr {$sdc_error ? $sdc_message : $::env(SDC)}]
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

# constraints that match nothing
set file [open $sdc_log]
set unmatched [regexp -all -line {not found} [read $file]]
close $file
verdict [expr {$unmatched == 0}] "every constraint matches" "$unmatched unmatched names"

# unconstrained endpoints and unclocked registers
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set file [open $dir/ci_check_setup.rpt w]
puts $file $report
close $file
set findings [regexp -all -line {^Warning} $report]
verdict [expr {$findings == 0}] "no unconstrained endpoint" "$findings findings in ci_check_setup.rpt"

# legal placement
set placement_error [catch {check_placement -verbose} placement_message]
verdict [expr {!$placement_error}] "legal placement" [expr {$placement_error ? $placement_message : "check_placement clean"}]

# Every macro lies in the core, on the manufacturing grid, placed and fixed, and overlaps no other.
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend illegal "[$inst getName] not fixed"
    }
    if {$x % $grid || $y % $grid} {
        lappend illegal "[$inst getName] off grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict [expr {[llength $illegal] == 0}] "legal macros" "[llength $macros] macros [join $illegal {, }]"

# Every supply pin is on a supply net, and each grid reaches every instance.
set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr floating
        }
    }
}
verdict [expr {$floating == 0}] "supply pins connected" "$floating unconnected supply pins"
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net -error_file $dir/ci_grid_$net.rpt} grid_message]
    verdict [expr {!$grid_error}] "$net grid connected" [expr {$grid_error ? $grid_message : "check_power_grid clean"}]
}

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all passed"

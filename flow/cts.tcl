# Clock tree synthesis
source flow/platform.tcl
source flow/report.tcl
set dir $::env(STAGE_DIR)
read_db $dir/4_place.odb
read_flow_constraints
source $::env(PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M6, so estimate it as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Source the level's own steps around the tree builder, if it has any.
set hooks $::env(CTS_HOOKS)
if {$hooks ne ""} {
    source $hooks
    cts_before
}

# Build the trees from LVT buffers. The lane's clk_core tree adds to the top's trunk within the 595 ps
# limit, and in RVT it took 274 ps against 206 ps in LVT at SS on the 5:2 lane.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_enable -balance_levels \
    -repair_clock_nets
if {$hooks ne ""} {
    cts_after
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_insertion cts
write_db $dir/5_1_cts.odb

# Read the constraints again, so that the port delays count from the registers' mean clock arrival in the tree.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_slack cts-before-repair

# repair
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Join the supply pins of the cells added since placement.
global_connect
write_db $dir/5_cts.odb

# report
report_insertion cts
report_slack cts
report_area cts
report_clock_skew -setup
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $dir/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $dir/5_cts_hold.rpt

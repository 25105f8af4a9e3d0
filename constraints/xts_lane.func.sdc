# Lane timing, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 941.2 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_pkt, the top's divide-by-2 tap, rising with every other clk_core edge
create_clock -name clk_pkt -period 1882.4 [get_ports clk_pkt]
set_clock_uncertainty -setup 56 [get_clocks clk_pkt]
set_clock_uncertainty -hold 10 [get_clocks clk_pkt]

# The top delivers clk_pkt up to 245 ps after clk_core at a lane's pins, since the divider, its inverter and
# the bypass mux precede clk_pkt's tree, and never before it (flat timing of route-6). Budget that lag on the
# paths between the two clocks, but not in a written timing view, whose port arcs would carry it too.
if {![info exists ::xts_timing_view]} {
    set_clock_uncertainty -hold 255 -from [get_clocks clk_core] -to [get_clocks clk_pkt]
    set_clock_uncertainty -setup 273 -from [get_clocks clk_pkt] -to [get_clocks clk_core]
}

# Hold test_mode low, as the top does in functional operation, so clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set data_inputs [get_ports {in_* out_ready rst_core_n rst_pkt_n scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Drive the clock ports only for timing, not for a written timing view, which would count the driver into every arc.
if {![info exists ::xts_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_pkt}]
}

source /opt/signoff/sdc.tcl

# Granule input port from the dispatcher. Half the clk_pkt period goes to the top, which
# launches from the dispatcher west of the spine's centre and crosses up to 230 um of spine.
set pkt_outside [at_mean_arrival clk_pkt]
set granule_inputs [get_ports {in_valid in_first in_data* in_slot* in_gen* in_granule*}]
set_input_delay {*}$pkt_outside -max 940 $granule_inputs
set_input_delay {*}$pkt_outside -min 0 $granule_inputs
set_output_delay {*}$pkt_outside -max 940 [get_ports in_ready]
set_output_delay {*}$pkt_outside -min 0 [get_ports in_ready]

# Retirement port to the coverage unit at the spine's centre. The lane keeps 320 ps for its
# output register and pin buffer, and the top 620 ps for up to 230 um of spine and its first register.
set core_outside [at_mean_arrival clk_core]
set retire_outputs [get_ports {out_valid out_data* out_crc* out_slot* out_gen* out_granule*}]
set_output_delay {*}$core_outside -max 620 $retire_outputs
set_output_delay {*}$core_outside -min 0 $retire_outputs
set_input_delay {*}$core_outside -max 400 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# Synchronous resets from the top's reset registers beside the clock root, half a cycle of each clock
set_input_delay {*}$core_outside -max 470 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$pkt_outside -max 940 [get_ports rst_pkt_n]
set_input_delay {*}$pkt_outside -min 0 [get_ports rst_pkt_n]

# Give the scan pins half a clk_core cycle here too, so that the first and last flop of each chain keep a check.
# A chain starts on clk_pkt flops and ends on clk_core flops, so scan_in counts from clk_pkt and scan_out
# from clk_core: each pin's budget counts from the clock of the flop behind it, and the lag budget between
# the clocks stays off the scan pins.
set_input_delay {*}$pkt_outside -max 470 [get_ports scan_in*]
set_input_delay {*}$pkt_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 470 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

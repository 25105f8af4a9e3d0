# Lane timing, scan shift (ps, fF)

# clk_core on both clock pins, since the top's bypass muxes pass clk_core to every domain. Each pin has a
# clock of its own, since the clk_pkt pin comes up to 245 ps after the clk_core pin, through the top's bypass
# delay buffers and mux and clk_pkt's tree; the lag is budgeted as in the functional mode.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_pkt -period 10000 [get_ports clk_pkt]
set_clock_uncertainty -setup 113 [get_clocks {clk_core clk_pkt}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_pkt}]
set_clock_uncertainty -hold 255 -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_clock_uncertainty -setup 358 -from [get_clocks clk_pkt] -to [get_clocks clk_core]

# Hold test_mode high, as the top does in shift, so every clock gate passes its clock.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so every scan flop takes the chain.
set_case_analysis 1 [get_ports scan_en]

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
set core_outside [at_mean_arrival clk_core]
set pkt_outside [at_mean_arrival clk_pkt]

# scan chains, which start on clk_pkt flops and end on clk_core flops
set_input_delay {*}$pkt_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$pkt_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# functional ports at their functional budgets, each from its own clock
set slow_inputs [get_ports {in_valid in_first in_data* in_slot* in_gen* in_granule* rst_pkt_n}]
set_input_delay {*}$pkt_outside -max 940 $slow_inputs
set_input_delay {*}$pkt_outside -min 0 $slow_inputs
set_output_delay {*}$pkt_outside -max 940 [get_ports in_ready]
set_output_delay {*}$pkt_outside -min 0 [get_ports in_ready]
set retire_outputs [get_ports {out_valid out_data* out_crc* out_slot* out_gen* out_granule*}]
set_output_delay {*}$core_outside -max 620 $retire_outputs
set_output_delay {*}$core_outside -min 0 $retire_outputs
set_input_delay {*}$core_outside -max 400 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_input_delay {*}$core_outside -max 470 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]

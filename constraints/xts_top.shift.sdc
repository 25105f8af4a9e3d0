# Top timing, scan shift (ps, fF)

# clk_core, which test_mode passes to every domain through the bypass muxes
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 113 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Hold test_mode high, so the bypass muxes pass clk_core and every clock gate passes its clock.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so every scan flop takes the chain.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10%, since their only view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# scan chains
set_input_delay {*}$core_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# ingress, west edge, at its functional budget
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core_outside -max 750 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 850 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# DMA link, east edge, at its functional budget
set dma_outputs [get_ports {dma_valid dma_data* dma_first dma_last dma_tag* dma_lba* dma_status*}]
set_output_delay {*}$core_outside -max 1880 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs
set_input_delay {*}$core_outside -max 1700 [get_ports dma_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dma_ready]

# clock controller, south centre
set_input_delay {*}$core_outside -max 470 [get_ports div_sync]
set_input_delay {*}$core_outside -min 0 [get_ports div_sync]

# The reset pins are asynchronous. Bound them to one clk_core period up to the synchronizer, as in functional mode.
set_max_delay -ignore_clock_latency 941.2 -from [get_ports {rst_core_n rst_pkt_n rst_dma_n}]
# Drop the reset pins' hold check, which has no launching clock to measure from.
set_false_path -hold -from [get_ports {rst_core_n rst_pkt_n rst_dma_n}]

# Top timing, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 941.2 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Hold test_mode low, so the bypass muxes pass the dividers and clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# clk_pkt
# Define the divide-by-2 clock on its bypass mux cell after the divider register, where the tree builder accepts it.
create_generated_clock -name clk_pkt -source [get_ports clk_core] -divide_by 2 [get_pins *u_pkt_mux*/Y]
set_clock_uncertainty -setup 56 [get_clocks clk_pkt]
set_clock_uncertainty -hold 10 [get_clocks clk_pkt]

# clk_dma
# Define the divide-by-4 clock on its bypass mux cell after the divider register, where the tree builder accepts it.
create_generated_clock -name clk_dma -source [get_ports clk_core] -divide_by 4 [get_pins *u_dma_mux*/Y]
set_clock_uncertainty -setup 113 [get_clocks clk_dma]
set_clock_uncertainty -hold 10 [get_clocks clk_dma]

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

# ingress, west edge
set pkt_outside [at_mean_arrival clk_pkt]
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$pkt_outside -max 750 $ingress_inputs
set_input_delay {*}$pkt_outside -min 0 $ingress_inputs
set_output_delay {*}$pkt_outside -max 850 [get_ports s_axis_tready]
set_output_delay {*}$pkt_outside -min 0 [get_ports s_axis_tready]

# DMA link, east edge
set dma_outside [at_mean_arrival clk_dma]
set dma_outputs [get_ports {dma_valid dma_data* dma_first dma_last dma_tag* dma_lba* dma_status*}]
set_output_delay {*}$dma_outside -max 1880 $dma_outputs
set_output_delay {*}$dma_outside -min 0 $dma_outputs
set_input_delay {*}$dma_outside -max 1700 [get_ports dma_ready]
set_input_delay {*}$dma_outside -min 0 [get_ports dma_ready]

# clock controller, south centre
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 470 [get_ports div_sync]
set_input_delay {*}$core_outside -min 0 [get_ports div_sync]

# The reset pins are asynchronous. Bound them to one clk_core period up to the synchronizer, which keeps the stated assertion latency.
set_max_delay -ignore_clock_latency 941.2 -from [get_ports {rst_core_n rst_pkt_n rst_dma_n}]
# Drop the reset pins' hold check, which has no launching clock to measure from.
set_false_path -hold -from [get_ports {rst_core_n rst_pkt_n rst_dma_n}]

# Give the scan pins half a clk_core cycle here too, so that the first and last flop of each chain keep a check.
set_input_delay {*}$core_outside -max 470 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 470 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

// XTS decrypt lane
module xts_lane (
    input  logic         clk_core,
    input  logic         clk_pkt,
    input  logic         rst_core_n,
    input  logic         rst_pkt_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,
    input  logic         in_valid,
    input  logic         in_first,
    input  logic [127:0] in_data,
    input  logic [5:0]   in_slot,
    input  logic [1:0]   in_gen,
    input  logic [4:0]   in_granule,
    output logic         in_ready,
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [15:0]  out_crc,
    output logic [5:0]   out_slot,
    output logic [1:0]   out_gen,
    output logic [4:0]   out_granule,
    input  logic         out_ready
);

    logic              test_enable;
    logic              slow_edge_next;
    logic [1:0]        fill_toggle;
    logic [1:0]        take_toggle;
    logic [1:0][127:0] entry_cipher;
    logic [1:0][127:0] entry_tweak;
    logic [1:0][127:0] entry_key;
    logic [1:0][12:0]  entry_tag;
    logic              prep_consume;
    logic              prep_valid;
    logic [127:0]      prep_state;
    logic [127:0]      prep_key;
    logic [31:0]       prep_cross;
    logic [127:0]      prep_tweak;
    logic [12:0]       prep_tag;
    logic              retire_valid;
    logic [127:0]      retire_data;
    logic [12:0]       retire_tag;
    logic              retire_ready;

    // Chains are stitched after synthesis
    assign scan_out    = 2'b00;
    assign test_enable = test_mode || scan_en;

    // Track clk_pkt edges
    xts_phase #(
        .RATIO(2)
    ) u_phase (
        .fast_clk      (clk_core),
        .fast_rst_n    (rst_core_n),
        .slow_clk      (clk_pkt),
        .slow_rst_n    (rst_pkt_n),
        .slow_edge_next(slow_edge_next)
    );

    // Buffer two granules
    xts_lane_input u_input (
        .clk_pkt     (clk_pkt),
        .rst_pkt_n   (rst_pkt_n),
        .test_enable (test_enable),
        .in_valid    (in_valid),
        .in_first    (in_first),
        .in_data     (in_data),
        .in_slot     (in_slot),
        .in_gen      (in_gen),
        .in_granule  (in_granule),
        .in_ready    (in_ready),
        .take_toggle (take_toggle),
        .fill_toggle (fill_toggle),
        .entry_cipher(entry_cipher),
        .entry_tweak (entry_tweak),
        .entry_key   (entry_key),
        .entry_tag   (entry_tag)
    );

    // Prepare the next granule
    xts_lane_prep u_prep (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .test_enable   (test_enable),
        .slow_edge_next(slow_edge_next),
        .fill_toggle   (fill_toggle),
        .entry_cipher  (entry_cipher),
        .entry_tweak   (entry_tweak),
        .entry_key     (entry_key),
        .entry_tag     (entry_tag),
        .take_toggle   (take_toggle),
        .prep_consume  (prep_consume),
        .prep_valid    (prep_valid),
        .prep_state    (prep_state),
        .prep_key      (prep_key),
        .prep_cross    (prep_cross),
        .prep_tweak    (prep_tweak),
        .prep_tag      (prep_tag)
    );

    // Run ten rounds for two threads
    xts_lane_rounds u_rounds (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .test_enable (test_enable),
        .prep_valid  (prep_valid),
        .prep_state  (prep_state),
        .prep_key    (prep_key),
        .prep_cross  (prep_cross),
        .prep_tweak  (prep_tweak),
        .prep_tag    (prep_tag),
        .prep_consume(prep_consume),
        .retire_valid(retire_valid),
        .retire_data (retire_data),
        .retire_tag  (retire_tag),
        .retire_ready(retire_ready)
    );

    // Weight the CRC and present the result
    xts_lane_output u_output (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .test_enable (test_enable),
        .retire_valid(retire_valid),
        .retire_data (retire_data),
        .retire_tag  (retire_tag),
        .retire_ready(retire_ready),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_crc     (out_crc),
        .out_slot    (out_slot),
        .out_gen     (out_gen),
        .out_granule (out_granule),
        .out_ready   (out_ready)
    );

endmodule

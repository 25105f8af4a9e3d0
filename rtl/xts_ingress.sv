// Ingress register
module xts_ingress (
    input  logic         clk_pkt,
    input  logic         pkt_rst_n,
    input  logic         scan_en,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [255:0] s_axis_tdata,
    input  logic [31:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic [105:0] s_axis_tuser,
    output logic         beat_valid,
    input  logic         beat_pop,
    output logic [255:0] beat_data,
    output logic [31:0]  beat_keep,
    output logic         beat_last,
    output logic [105:0] beat_user
);

    localparam int BW = 256 + 32 + 1 + 106;

    logic [BW-1:0] incoming;
    logic [BW-1:0] head;
    logic [BW-1:0] spare;
    logic          head_valid;
    logic          spare_valid;
    logic          push;
    logic          load_head;
    logic          load_spare;
    logic          head_from_spare;
    logic          head_clk;
    logic          spare_clk;

    assign incoming = {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
    assign push     = s_axis_tvalid && s_axis_tready;

    // Steer the accepted beat
    // The ready output comes straight from a flop for the port budget, so a
    // second entry takes the beat that arrives while the head is held.
    assign head_from_spare = beat_pop && spare_valid;
    assign load_head       = head_from_spare || (push && (!head_valid || beat_pop));
    assign load_spare      = push && head_valid && !beat_pop;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            head_valid    <= 1'b0;
            spare_valid   <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            head_valid    <= load_head || (head_valid && !beat_pop);
            spare_valid   <= load_spare || (spare_valid && !beat_pop);
            s_axis_tready <= !(load_spare || (spare_valid && !beat_pop));
        end
    end

    // Gate the entry clocks
    xts_icg u_head_gate (
        .clk        (clk_pkt),
        .enable     (load_head),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
    );

    xts_icg u_spare_gate (
        .clk        (clk_pkt),
        .enable     (load_spare),
        .test_enable(scan_en),
        .gated_clk  (spare_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= head_from_spare ? spare : incoming;
    end

    always_ff @(posedge spare_clk) begin
        spare <= incoming;
    end

    assign beat_valid = head_valid;
    assign beat_data  = head[255:0];
    assign beat_keep  = head[287:256];
    assign beat_last  = head[288];
    assign beat_user  = head[394:289];

endmodule

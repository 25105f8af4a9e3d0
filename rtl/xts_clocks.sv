// Clock dividers
module xts_clocks (
    input  logic clk_core,
    input  logic div_sync,
    input  logic test_mode,
    output logic clk_pkt,
    output logic clk_dma
);

    logic       pkt_divider;
    logic [1:0] dma_divider;

    // Divide by two. The div_sync edge leaves it low, so clk_pkt rises on the next clk_core edge.
    always_ff @(posedge clk_core) begin
        if (div_sync)
            pkt_divider <= 1'b0;
        else
            pkt_divider <= ~pkt_divider;
    end

    // Divide by four as a Johnson count (00, 01, 11, 10). Bit 0 rises on the first edge after div_sync.
    always_ff @(posedge clk_core) begin
        if (div_sync)
            dma_divider <= 2'b00;
        else
            dma_divider <= {dma_divider[0], ~dma_divider[1]};
    end

    // bypass in test mode
    xts_clock_mux u_pkt_mux (
        .clk_divided(pkt_divider),
        .clk_test   (clk_core),
        .test_mode  (test_mode),
        .clk_out    (clk_pkt)
    );

    xts_clock_mux u_dma_mux (
        .clk_divided(dma_divider[0]),
        .clk_test   (clk_core),
        .test_mode  (test_mode),
        .clk_out    (clk_dma)
    );

endmodule

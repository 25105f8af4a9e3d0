// Clock dividers
module xts_clocks (
    input  logic clk_core,
    input  logic div_sync,
    input  logic test_mode,
    output logic clk_pkt,
    output logic clk_dma
);

    logic       div_sync_q;
    logic       pkt_divider;
    logic [1:0] dma_divider;

    // The dividers stand at the root of the clock tree, about 500 ps ahead of the registers that the
    // port budgets count from, so div_sync is first taken by a register on the tree like any other input.
    always_ff @(posedge clk_core)
        div_sync_q <= div_sync;

    // The edge that samples div_sync is edge 0. At edge 1 each divider is set to the state that it holds
    // after edge 1 of a regular count, so the divided clocks keep the stated phase.

    // Divide by two: high after odd edges, so clk_pkt rises at edges 1, 3, 5 and so on.
    always_ff @(posedge clk_core) begin
        if (div_sync_q)
            pkt_divider <= 1'b1;
        else
            pkt_divider <= ~pkt_divider;
    end

    // Divide by four as a Johnson count (00, 01, 11, 10): bit 0 is high after edges 1 and 2 of every four.
    always_ff @(posedge clk_core) begin
        if (div_sync_q)
            dma_divider <= 2'b01;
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

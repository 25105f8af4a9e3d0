// Reset synchronization
module xts_resets #(
    parameter int LANES = 8
) (
    input  logic clk_core,
    input  logic clk_pkt,
    input  logic clk_dma,
    input  logic div_sync,
    input  logic rst_core_n,
    input  logic rst_pkt_n,
    input  logic rst_dma_n,
    output logic core_rst_n,
    output logic [LANES-1:0] lane_core_rst_n,
    output logic pkt_rst_n,
    output logic dma_rst_n
);

    logic       pins_n;
    logic       synced_n;
    logic [1:0] core_phase;
    logic       staged_n;

    // combine the reset pins
    assign pins_n = rst_core_n & rst_pkt_n & rst_dma_n;

    // synchronize into clk_core
    xts_sync u_sync (
        .clk(clk_core),
        .d  (pins_n),
        .q  (synced_n)
    );

    // Count clk_core edges from div_sync as the dividers do. Phase 3 is the cycle that ends on the edge before a clk_dma edge.
    always_ff @(posedge clk_core) begin
        if (div_sync)
            core_phase <= 2'd0;
        else
            core_phase <= core_phase + 2'd1;
    end

    // The staged reset changes only on that edge, which neither clk_pkt nor clk_dma shares, so the three
    // domain registers below all take it on the following clk_dma edge.
    always_ff @(posedge clk_core) begin
        if (core_phase == 2'd3)
            staged_n <= synced_n;
    end

    // distribute to each domain
    always_ff @(posedge clk_core) begin
        core_rst_n <= staged_n;
    end

    // Each lane takes clk_core's reset from a copy of core_rst_n of its own, on the same edge, which the
    // placer can put near that lane: from one register beside the clock root, the path to the farthest
    // lanes' reset pins missed setup by up to 160 ps at global route (route-7). keep stops synthesis
    // from merging the copies.
    for (genvar l = 0; l < LANES; l++) begin : g_lane_copy
        (* keep *) always_ff @(posedge clk_core) begin
            lane_core_rst_n[l] <= staged_n;
        end
    end

    always_ff @(posedge clk_pkt) begin
        pkt_rst_n <= staged_n;
    end

    always_ff @(posedge clk_dma) begin
        dma_rst_n <= staged_n;
    end

endmodule

// DMA output register
module xts_dma_port (
    input  logic         clk_dma,
    input  logic         dma_rst_n,
    input  logic         scan_en,
    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic [511:0] beat_data,
    input  logic         beat_first,
    input  logic         beat_last,
    input  logic [15:0]  beat_tag,
    input  logic [63:0]  beat_lba,
    input  logic [2:0]   beat_status,
    input  logic [5:0]   beat_slot,
    output logic         done_valid,
    output logic [5:0]   done_slot,
    output logic         stall,
    output logic         dma_valid,
    output logic [511:0] dma_data,
    output logic         dma_first,
    output logic         dma_last,
    output logic [15:0]  dma_tag,
    output logic [63:0]  dma_lba,
    output logic [2:0]   dma_status,
    input  logic         dma_ready
);

    logic [5:0] dma_slot;
    logic       beat_clk;

    assign beat_ready = !dma_valid || dma_ready;

    // Hold the beat until accepted. Clear the framing and status between beats, since
    // the record store behind them has no reset.
    always_ff @(posedge clk_dma) begin
        if (!dma_rst_n) begin
            dma_valid  <= 1'b0;
            dma_first  <= 1'b0;
            dma_last   <= 1'b0;
            dma_status <= '0;
        end else if (beat_ready) begin
            dma_valid  <= beat_valid;
            dma_first  <= beat_valid && beat_first;
            dma_last   <= beat_valid && beat_last;
            dma_status <= beat_valid ? beat_status : 3'd0;
        end
    end

    xts_icg u_icg (
        .clk        (clk_dma),
        .enable     (beat_ready && beat_valid),
        .test_enable(scan_en),
        .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        dma_data <= beat_data;
        dma_tag  <= beat_tag;
        dma_lba  <= beat_lba;
        dma_slot <= beat_slot;
    end

    // Report the end of a sector and link stalls
    always_ff @(posedge clk_dma) begin
        if (!dma_rst_n) begin
            done_valid <= 1'b0;
            stall      <= 1'b0;
        end else begin
            done_valid <= dma_valid && dma_ready && dma_last;
            stall      <= dma_valid && !dma_ready;
        end
    end

    always_ff @(posedge clk_dma) begin
        done_slot <= dma_slot;
    end

endmodule

// Plaintext staging banks
module xts_staging #(
    parameter int NUM_SLOTS = 32
) (
    input  logic                      clk_pkt,
    input  logic                      pkt_rst_n,
    input  logic                      scan_en,
    input  logic                      dma_edge_next,
    input  logic [1:0]                wr_valid,
    output logic [1:0]                wr_ready,
    input  logic [11:0]               wr_slot,
    input  logic [9:0]                wr_granule,
    input  logic [255:0]              wr_data,
    input  logic                      read_valid,
    input  logic [2:0]                read_bank,
    input  logic [7:0]                read_address,
    input  logic [NUM_SLOTS/8-1:0]    land_pop,
    output logic [NUM_SLOTS/8-1:0]    land_valid,
    output logic [NUM_SLOTS*16-1:0]   land_data
);

    localparam int BANKS       = NUM_SLOTS / 8;
    localparam int QUEUE_DEPTH = 4;
    localparam int LAND_DEPTH  = (BANKS >= 8) ? 1 : 3;
    localparam int FW          = $clog2(QUEUE_DEPTH) + 1;
    localparam int BW          = $clog2(BANKS);

    logic [10:0]      write_linear  [2];
    logic [2:0]       write_bank    [2];
    logic [7:0]       write_address [2];
    logic [3:0]       lane_sum      [4];
    logic [2:0]       lane_bank     [4];
    logic [7:0]       lane_address  [4];
    logic [BANKS-1:0] read_here;
    logic [7:0]       bank_read_address [BANKS];
    logic [FW-1:0]    free_entries      [BANKS];
    logic             same_bank;
    int               reserve;

    // Map writes to banks
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            write_linear[p]  = {wr_slot[6*p +: 6], wr_granule[5*p +: 5]};
            write_bank[p]    = 3'(write_linear[p] % 11'(BANKS));
            write_address[p] = 8'(write_linear[p] / 11'(BANKS));
        end
    end

    // Spread a beat read over four banks
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            lane_sum[i] = {1'b0, read_bank} + 4'(i);
            if (lane_sum[i] >= 4'(BANKS)) begin
                lane_bank[i]    = 3'(lane_sum[i] - 4'(BANKS));
                lane_address[i] = read_address + 8'd1;
            end else begin
                lane_bank[i]    = lane_sum[i][2:0];
                lane_address[i] = read_address;
            end
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            read_here[b]         = 1'b0;
            bank_read_address[b] = '0;
            for (int i = 0; i < 4; i++) begin
                if (lane_bank[i] == 3'(b)) begin
                    read_here[b]         = read_valid;
                    bank_read_address[b] = lane_address[i];
                end
            end
        end
    end

    // A release read cannot wait, and one arrives only at the end of a cycle
    // with dma_edge_next low. In the cycle before, a write must leave one
    // entry free, since a read at the head does not execute in that cycle.
    assign same_bank = wr_valid[0] && (write_bank[0] == write_bank[1]);
    assign reserve   = int'(dma_edge_next);

    always_comb begin
        wr_ready[0] = pkt_rst_n && (int'(free_entries[write_bank[0][BW-1:0]]) >= 1 + reserve + int'(read_here[write_bank[0][BW-1:0]]));
        wr_ready[1] = pkt_rst_n && (int'(free_entries[write_bank[1][BW-1:0]]) >= 1 + reserve + int'(read_here[write_bank[1][BW-1:0]]) + int'(same_bank));
    end

    // Instantiate banks
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        xts_staging_bank #(
            .QUEUE_DEPTH(QUEUE_DEPTH),
            .LAND_DEPTH (LAND_DEPTH)
        ) u_bank (
            .clk_pkt       (clk_pkt),
            .pkt_rst_n     (pkt_rst_n),
            .scan_en       (scan_en),
            .dma_edge_next (dma_edge_next),
            .read_push     (read_here[b]),
            .read_address  (bank_read_address[b]),
            .write0_target (wr_valid[0] && write_bank[0] == 3'(b)),
            .write0_push   (wr_valid[0] && wr_ready[0] && write_bank[0] == 3'(b)),
            .write0_address(write_address[0]),
            .write0_data   (wr_data[127:0]),
            .write1_push   (wr_valid[1] && wr_ready[1] && write_bank[1] == 3'(b)),
            .write1_address(write_address[1]),
            .write1_data   (wr_data[255:128]),
            .free_entries  (free_entries[b]),
            .land_pop      (land_pop[b]),
            .land_valid    (land_valid[b]),
            .land_data     (land_data[128*b +: 128])
        );
    end

endmodule

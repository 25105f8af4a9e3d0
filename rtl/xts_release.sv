// Release engine
module xts_release #(
    parameter int NUM_SLOTS = 32
) (
    input  logic         clk_pkt,
    input  logic         clk_dma,
    input  logic         pkt_rst_n,
    input  logic         dma_rst_n,
    input  logic         scan_en,
    input  logic [1:0]   wr_valid,
    output logic [1:0]   wr_ready,
    input  logic [11:0]  wr_slot,
    input  logic [9:0]   wr_granule,
    input  logic [255:0] wr_data,
    input  logic         ready_valid,
    output logic         ready_ready,
    input  logic [5:0]   ready_slot,
    input  logic [2:0]   ready_status,
    input  logic [15:0]  ready_tag,
    input  logic [63:0]  ready_lba,
    output logic         free_valid,
    output logic [5:0]   free_slot,
    output logic         dma_stall,
    output logic         dma_valid,
    output logic [511:0] dma_data,
    output logic         dma_first,
    output logic         dma_last,
    output logic [15:0]  dma_tag,
    output logic [63:0]  dma_lba,
    output logic [2:0]   dma_status,
    input  logic         dma_ready
);

    localparam int BANKS   = NUM_SLOTS / 8;
    localparam int RECORDS = 4;
    localparam int CREDITS = (BANKS >= 8) ? 2 : 3;
    localparam int BW      = $clog2(BANKS);

    logic                   dma_edge_next;

    logic [RECORDS-1:0][5:0]  record_slot;
    logic [RECORDS-1:0][2:0]  record_status;
    logic [RECORDS-1:0][15:0] record_tag;
    logic [RECORDS-1:0][63:0] record_lba;
    logic [2:0]             write_pointer;

    logic [2:0]             issue_pointer;
    logic [2:0]             issue_beat;
    logic [1:0]             in_flight;
    logic                   issue_valid;
    logic                   issue_error;
    logic                   issue;
    logic [10:0]            issue_linear;
    logic                   read_pulse;
    logic [2:0]             read_bank;
    logic [7:0]             read_address;

    logic [2:0]             out_pointer;
    logic [2:0]             out_beat;
    logic                   out_valid;
    logic                   out_error;
    logic [10:0]            out_linear;
    logic [2:0]             out_base;
    logic [3:0]             lane_sum  [4];
    logic [2:0]             lane_bank [4];
    logic [3:0]             lane_landed;
    logic [BANKS-1:0]       lane_mask;
    logic [BANKS-1:0]       pop_mask;

    logic [BANKS-1:0]       land_valid;
    logic [NUM_SLOTS*16-1:0] land_data;

    logic                   beat_valid;
    logic                   beat_ready;
    logic                   beat_take;
    logic                   take_verified;
    logic [511:0]           beat_data;
    logic                   done_valid;
    logic [5:0]             done_slot;

    // Track the clk_dma phase
    xts_phase #(
        .RATIO(2)
    ) u_phase (
        .fast_clk      (clk_pkt),
        .fast_rst_n    (pkt_rst_n),
        .slow_clk      (clk_dma),
        .slow_rst_n    (dma_rst_n),
        .slow_edge_next(dma_edge_next)
    );

    // Queue ready records
    // Take a record only on clk_pkt edges where clk_dma does not rise,
    // because the clk_dma side reads the entries and the write pointer.
    assign ready_ready = pkt_rst_n && !dma_edge_next && (3'(write_pointer - out_pointer) != 3'(RECORDS));

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            write_pointer <= '0;
        else if (ready_valid && ready_ready)
            write_pointer <= write_pointer + 3'd1;
    end

    for (genvar r = 0; r < RECORDS; r++) begin : g_record
        logic record_clk;

        xts_icg u_icg (
            .clk        (clk_pkt),
            .enable     (ready_valid && ready_ready && write_pointer[1:0] == 2'(r)),
            .test_enable(scan_en),
            .gated_clk  (record_clk)
        );

        logic [5:0]  stored_slot;
        logic [2:0]  stored_status;
        logic [15:0] stored_tag;
        logic [63:0] stored_lba;

        always_ff @(posedge record_clk) begin
            stored_slot   <= ready_slot;
            stored_status <= ready_status;
            stored_tag    <= ready_tag;
            stored_lba    <= ready_lba;
        end

        assign record_slot[r]   = stored_slot;
        assign record_status[r] = stored_status;
        assign record_tag[r]    = stored_tag;
        assign record_lba[r]    = stored_lba;
    end

    // Issue bank reads
    // Keep at most CREDITS verified beats between issue and the output
    // register, so that no read ever waits for a landing register. Eight banks
    // alternate between beats and need one landing register each.
    assign issue_valid  = issue_pointer != write_pointer;
    assign issue_error  = record_status[issue_pointer[1:0]] != 3'd0;
    assign issue        = issue_valid && !issue_error && (in_flight != 2'(CREDITS) || take_verified);
    assign issue_linear = {record_slot[issue_pointer[1:0]], issue_beat, 2'b00};

    always_ff @(posedge clk_dma) begin
        if (!dma_rst_n) begin
            issue_pointer <= '0;
            issue_beat    <= '0;
            in_flight     <= '0;
            read_pulse    <= 1'b0;
        end else begin
            read_pulse <= issue;
            in_flight  <= in_flight + 2'(issue) - 2'(take_verified);
            if (issue) begin
                issue_beat <= issue_beat + 3'd1;
                if (issue_beat == 3'd7)
                    issue_pointer <= issue_pointer + 3'd1;
            end else if (issue_valid && issue_error) begin
                issue_pointer <= issue_pointer + 3'd1;
            end
        end
    end

    always_ff @(posedge clk_dma) begin
        if (issue) begin
            read_bank    <= 3'(issue_linear % 11'(BANKS));
            read_address <= 8'(issue_linear / 11'(BANKS));
        end
    end

    // Stage plaintext
    xts_staging #(
        .NUM_SLOTS(NUM_SLOTS)
    ) u_staging (
        .clk_pkt      (clk_pkt),
        .pkt_rst_n    (pkt_rst_n),
        .scan_en      (scan_en),
        .dma_edge_next(dma_edge_next),
        .wr_valid     (wr_valid),
        .wr_ready     (wr_ready),
        .wr_slot      (wr_slot),
        .wr_granule   (wr_granule),
        .wr_data      (wr_data),
        .read_valid   (read_pulse && !dma_edge_next),
        .read_bank    (read_bank),
        .read_address (read_address),
        .land_pop     (pop_mask & {BANKS{!dma_edge_next}}),
        .land_valid   (land_valid),
        .land_data    (land_data)
    );

    // Gather the next beat
    assign out_valid  = out_pointer != write_pointer;
    assign out_error  = record_status[out_pointer[1:0]] != 3'd0;
    assign out_linear = {record_slot[out_pointer[1:0]], out_beat, 2'b00};
    assign out_base   = 3'(out_linear % 11'(BANKS));

    always_comb begin
        lane_mask = '0;
        for (int i = 0; i < 4; i++) begin
            lane_sum[i] = {1'b0, out_base} + 4'(i);
            if (lane_sum[i] >= 4'(BANKS))
                lane_bank[i] = 3'(lane_sum[i] - 4'(BANKS));
            else
                lane_bank[i] = lane_sum[i][2:0];
            lane_landed[i]              = land_valid[lane_bank[i][BW-1:0]];
            lane_mask[lane_bank[i][BW-1:0]] = 1'b1;
            beat_data[128*i +: 128]     = out_error ? '0 : land_data[128*lane_bank[i] +: 128];
        end
    end

    assign beat_valid    = out_valid && (out_error || (&lane_landed));
    assign beat_take     = beat_valid && beat_ready;
    assign take_verified = beat_take && !out_error;

    always_ff @(posedge clk_dma) begin
        if (!dma_rst_n) begin
            out_pointer <= '0;
            out_beat    <= '0;
            pop_mask    <= '0;
        end else begin
            pop_mask <= take_verified ? lane_mask : '0;
            if (beat_take) begin
                if (out_error || out_beat == 3'd7) begin
                    out_pointer <= out_pointer + 3'd1;
                    out_beat    <= '0;
                end else begin
                    out_beat <= out_beat + 3'd1;
                end
            end
        end
    end

    // Drive the DMA link
    xts_dma_port u_dma_port (
        .clk_dma    (clk_dma),
        .dma_rst_n  (dma_rst_n),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_ready (beat_ready),
        .beat_data  (beat_data),
        .beat_first (out_error || out_beat == 3'd0),
        .beat_last  (out_error || out_beat == 3'd7),
        .beat_tag   (record_tag[out_pointer[1:0]]),
        .beat_lba   (record_lba[out_pointer[1:0]]),
        .beat_status(record_status[out_pointer[1:0]]),
        .beat_slot  (record_slot[out_pointer[1:0]]),
        .done_valid (done_valid),
        .done_slot  (done_slot),
        .stall      (dma_stall),
        .dma_valid  (dma_valid),
        .dma_data   (dma_data),
        .dma_first  (dma_first),
        .dma_last   (dma_last),
        .dma_tag    (dma_tag),
        .dma_lba    (dma_lba),
        .dma_status (dma_status),
        .dma_ready  (dma_ready)
    );

    // Free the slot in clk_pkt
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            free_valid <= 1'b0;
        else
            free_valid <= done_valid && !dma_edge_next;
    end

    always_ff @(posedge clk_pkt) begin
        if (done_valid && !dma_edge_next)
            free_slot <= done_slot;
    end

endmodule

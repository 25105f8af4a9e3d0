// Staging bank and access queue
module xts_staging_bank #(
    parameter int QUEUE_DEPTH = 4,
    parameter int LAND_DEPTH  = 2
) (
    input  logic         clk_pkt,
    input  logic         pkt_rst_n,
    input  logic         scan_en,
    input  logic         dma_edge_next,
    input  logic         read_push,
    input  logic [7:0]   read_address,
    input  logic         write0_target,
    input  logic         write0_push,
    input  logic [7:0]   write0_address,
    input  logic [127:0] write0_data,
    input  logic         write1_push,
    input  logic [7:0]   write1_address,
    input  logic [127:0] write1_data,
    output logic [$clog2(QUEUE_DEPTH):0] free_entries,
    input  logic         land_pop,
    output logic         land_valid,
    output logic [127:0] land_data
);

    localparam int QB = $clog2(QUEUE_DEPTH);
    localparam int LB = (LAND_DEPTH > 1) ? $clog2(LAND_DEPTH) : 1;

    logic [QUEUE_DEPTH-1:0]        entry_read;
    logic [QUEUE_DEPTH-1:0][7:0]   entry_address;
    logic [QUEUE_DEPTH-1:0][127:0] entry_data;
    logic [QB-1:0]  head;
    logic [QB:0]    count;

    logic [QB-1:0]  read_slot;
    logic [QB-1:0]  write0_slot;
    logic [QB-1:0]  write1_slot;
    logic           head_read;
    logic           execute;
    logic           land_pending;

    logic [127:0]   sram_rdata;

    logic [LAND_DEPTH-1:0][127:0] land_entry;
    logic [LB-1:0]  land_head;
    logic [LB:0]    land_count;
    logic [LB-1:0]  land_tail;

    // Order pushes of one cycle
    always_comb begin
        read_slot   = QB'(head + count[QB-1:0]);
        write0_slot = QB'(read_slot + QB'(read_push));
        write1_slot = QB'(write0_slot + QB'(write0_push));
    end

    // Hold a read at the head until the access closes on a clk_dma edge, so
    // that its data lands on an edge where clk_dma does not rise.
    assign head_read    = entry_read[head];
    assign execute      = (count != '0) && (!head_read || dma_edge_next);
    assign free_entries = (QB+1)'(QUEUE_DEPTH - int'(count) + int'(execute));

    // Track queue occupancy
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            head         <= '0;
            count        <= '0;
            land_pending <= 1'b0;
        end else begin
            head         <= QB'(head + QB'(execute));
            count        <= count - (QB+1)'(execute) + (QB+1)'(read_push) + (QB+1)'(write0_push) + (QB+1)'(write1_push);
            land_pending <= execute && head_read;
        end
    end

    // Store queue entries
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
        logic entry_write;
        logic entry_clk;

        assign entry_write = (read_push && read_slot == QB'(e)) ||
                             (write0_push && write0_slot == QB'(e)) ||
                             (write1_push && write1_slot == QB'(e));

        xts_icg u_icg (
            .clk        (clk_pkt),
            .enable     (entry_write),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        logic         stored_read;
        logic [7:0]   stored_address;
        logic [127:0] stored_data;

        // Select the data without waiting for the ready decision, which
        // is long. Port 1 is never ready for a bank that port 0 targets
        // without being ready, so this picks the right port.
        always_ff @(posedge entry_clk) begin
            if (read_push && read_slot == QB'(e)) begin
                stored_read    <= 1'b1;
                stored_address <= read_address;
            end else if (write0_push && write0_slot == QB'(e)) begin
                stored_read    <= 1'b0;
                stored_address <= write0_address;
            end else begin
                stored_read    <= 1'b0;
                stored_address <= write1_address;
            end
            if (write0_target && write0_slot == QB'(e))
                stored_data <= write0_data;
            else
                stored_data <= write1_data;
        end

        assign entry_read[e]    = stored_read;
        assign entry_address[e] = stored_address;
        assign entry_data[e]    = stored_data;
    end

    // Access the bank
    xts_sram_256x128 u_sram (
        .clk   (clk_pkt),
        .enable(execute),
        .write (!head_read),
        .addr  (entry_address[head]),
        .wdata (entry_data[head]),
        .rdata (sram_rdata)
    );

    // Track landed granules
    assign land_tail = LB'((int'(land_head) + int'(land_count)) % LAND_DEPTH);

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            land_head  <= '0;
            land_count <= '0;
        end else begin
            land_head  <= LB'((int'(land_head) + int'(land_pop)) % LAND_DEPTH);
            land_count <= land_count + (LB+1)'(land_pending) - (LB+1)'(land_pop);
        end
    end

    // Capture read data
    for (genvar e = 0; e < LAND_DEPTH; e++) begin : g_land
        logic land_clk;

        xts_icg u_icg (
            .clk        (clk_pkt),
            .enable     (land_pending && land_tail == LB'(e)),
            .test_enable(scan_en),
            .gated_clk  (land_clk)
        );

        logic [127:0] stored_data;

        always_ff @(posedge land_clk) begin
            stored_data <= sram_rdata;
        end

        assign land_entry[e] = stored_data;
    end

    assign land_valid = land_count != '0;
    assign land_data  = land_entry[land_head];

endmodule

// Ready records
module xts_ready_records #(
    parameter int NUM_SLOTS = 32
) (
    input  logic         clk_pkt,
    input  logic         pkt_rst_n,
    input  logic         scan_en,

    input  logic         event_valid,
    output logic         event_ready,
    input  logic [5:0]   event_slot,
    input  logic [2:0]   event_status,

    input  logic [1:0]   complete_valid,
    input  logic [11:0]  complete_slot,
    input  logic [31:0]  complete_crc,

    output logic         table_valid,
    input  logic         table_grant,
    output logic [5:0]   table_slot,
    input  logic         table_return,
    input  logic [15:0]  table_guard,
    input  logic [15:0]  table_tag,
    input  logic [63:0]  table_lba,

    output logic         ready_valid,
    input  logic         ready_ready,
    output logic [5:0]   ready_slot,
    output logic [2:0]   ready_status,
    output logic [15:0]  ready_tag,
    output logic [63:0]  ready_lba
);

    localparam int N  = NUM_SLOTS;
    localparam int PW = $clog2(NUM_SLOTS);

    logic [15:0]   sector_crc [N];
    logic [5:0]    order_slot   [N];
    logic [2:0]    order_status [N];
    logic [PW-1:0] order_head;
    logic [PW-1:0] order_tail;
    logic [PW:0]   order_count;
    logic          order_pop;
    logic          requested;
    logic          bypass;
    logic          issue;
    logic          push_event;
    logic [5:0]    read_slot;
    logic [2:0]    read_status;
    logic [15:0]   guard;
    logic [15:0]   crc;
    logic [N-1:0]  crc_clk;
    logic [N-1:0]  entry_clk;
    logic          record_clk;

    // Keep each sector's final CRC
    for (genvar s = 0; s < N; s++) begin : g_crc
        logic [1:0] hit;

        assign hit[0] = complete_valid[0] && complete_slot[PW-1:0] == PW'(s);
        assign hit[1] = complete_valid[1] && complete_slot[6 +: PW] == PW'(s);

        xts_icg u_gate (
            .clk        (clk_pkt),
            .enable     (hit != 2'b00),
            .test_enable(scan_en),
            .gated_clk  (crc_clk[s])
        );

        logic [15:0] crc_q;

        always_ff @(posedge crc_clk[s]) begin
            crc_q <= hit[1] ? complete_crc[31:16] : complete_crc[15:0];
        end

        assign sector_crc[s] = crc_q;
    end

    // Queue sectors in the order they became ready
    // An event that finds the queue empty and the table read free goes straight
    // to the read, which saves a clk_pkt cycle of release latency.
    assign table_valid = (order_count != '0 || event_valid) && !requested && (!ready_valid || ready_ready);
    assign table_slot  = (order_count == '0) ? event_slot : order_slot[order_head];
    assign issue       = table_valid && table_grant;
    assign bypass      = issue && order_count == '0;
    assign event_ready = bypass || order_count != (PW+1)'(N);
    assign push_event  = event_valid && event_ready && !bypass;
    assign order_pop   = issue && !bypass;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            order_head  <= '0;
            order_tail  <= '0;
            order_count <= '0;
        end else begin
            if (push_event)
                order_tail <= (order_tail == PW'(N - 1)) ? '0 : order_tail + PW'(1);
            if (order_pop)
                order_head <= (order_head == PW'(N - 1)) ? '0 : order_head + PW'(1);
            order_count <= order_count + (PW+1)'(push_event) - (PW+1)'(order_pop);
        end
    end

    for (genvar e = 0; e < N; e++) begin : g_entry
        xts_icg u_gate (
            .clk        (clk_pkt),
            .enable     (push_event && order_tail == PW'(e)),
            .test_enable(scan_en),
            .gated_clk  (entry_clk[e])
        );

        logic [5:0] slot_q;
        logic [2:0] status_q;

        always_ff @(posedge entry_clk[e]) begin
            slot_q   <= event_slot;
            status_q <= event_status;
        end

        assign order_slot[e]   = slot_q;
        assign order_status[e] = status_q;
    end

    // Read tag, LBA and guard of the head sector
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            requested <= 1'b0;
        else if (issue)
            requested <= 1'b1;
        else if (table_return)
            requested <= 1'b0;
    end

    always_ff @(posedge clk_pkt) begin
        if (issue) begin
            read_slot   <= table_slot;
            read_status <= bypass ? event_status : order_status[order_head];
        end
    end

    // Decide the status and hold the record
    assign guard = table_guard;
    assign crc   = sector_crc[read_slot[PW-1:0]];

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            ready_valid <= 1'b0;
        else if (table_return)
            ready_valid <= 1'b1;
        else if (ready_ready)
            ready_valid <= 1'b0;
    end

    xts_icg u_record_gate (
        .clk        (clk_pkt),
        .enable     (table_return),
        .test_enable(scan_en),
        .gated_clk  (record_clk)
    );

    always_ff @(posedge record_clk) begin
        ready_slot <= read_slot;
        ready_tag  <= table_tag;
        ready_lba  <= table_lba;
        if (read_status == 3'd0)
            ready_status <= (crc == guard) ? 3'd0 : 3'd1;
        else
            ready_status <= read_status;
    end

endmodule

// Retirement crossing FIFO
module xts_retire_fifo #(
    parameter int NUM_SLOTS = 32,
    parameter int ROWS      = 4
) (
    input  logic                   clk_core,
    input  logic                   core_rst_n,
    input  logic                   clk_pkt,
    input  logic                   pkt_rst_n,
    input  logic                   scan_en,

    input  logic                   push,
    output logic                   push_room,
    input  logic [1:0]             push_valid,
    input  logic [11:0]            push_slot,
    input  logic [3:0]             push_gen,
    input  logic [9:0]             push_granule,
    input  logic [255:0]           push_data,
    input  logic [1:0]             push_marker,
    input  logic [31:0]            push_crc,

    input  logic [NUM_SLOTS-1:0]   slot_open,
    input  logic [2*NUM_SLOTS-1:0] slot_gen,

    output logic [1:0]             wr_valid,
    input  logic [1:0]             wr_ready,
    output logic [11:0]            wr_slot,
    output logic [9:0]             wr_granule,
    output logic [255:0]           wr_data,

    output logic [1:0]             complete_valid,
    output logic [11:0]            complete_slot,
    output logic [31:0]            complete_crc,

    output logic                   empty
);

    localparam int SW = $clog2(NUM_SLOTS);

    localparam int PW = $clog2(ROWS);

    logic [1:0]    row_valid   [ROWS];
    logic [11:0]   row_slot    [ROWS];
    logic [3:0]    row_gen     [ROWS];
    logic [9:0]    row_granule [ROWS];
    logic [255:0]  row_data    [ROWS];
    logic [1:0]    row_marker  [ROWS];
    logic [31:0]   row_crc     [ROWS];
    logic [ROWS-1:0] row_clk;

    logic [PW:0]   write_pointer;
    logic [PW:0]   read_pointer;
    logic [1:0]    written;
    logic [1:0]    current;
    logic [1:0]    live;
    logic [1:0]    finished;
    logic          head_valid;
    logic [PW-1:0] head;

    // Output row in clk_pkt
    logic          out_valid;
    logic          out_load;
    logic          out_done;
    logic          out_clk;
    logic [1:0]    out_row_valid;
    logic [11:0]   out_slot;
    logic [3:0]    out_gen;
    logic [9:0]    out_granule;
    logic [255:0]  out_data;
    logic [1:0]    out_marker;
    logic [31:0]   out_crc;

    // Write side in clk_core
    assign push_room = (write_pointer - read_pointer) != (PW+1)'(ROWS);

    always_ff @(posedge clk_core) begin
        if (!core_rst_n)
            write_pointer <= '0;
        else if (push)
            write_pointer <= write_pointer + (PW+1)'(1);
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
        xts_icg u_gate (
            .clk        (clk_core),
            .enable     (push && write_pointer[PW-1:0] == PW'(r)),
            .test_enable(scan_en),
            .gated_clk  (row_clk[r])
        );

        logic [1:0]   valid_q;
        logic [11:0]  slot_q;
        logic [3:0]   gen_q;
        logic [9:0]   granule_q;
        logic [255:0] data_q;
        logic [1:0]   marker_q;
        logic [31:0]  crc_q;

        always_ff @(posedge row_clk[r]) begin
            valid_q   <= push_valid;
            slot_q    <= push_slot;
            gen_q     <= push_gen;
            granule_q <= push_granule;
            data_q    <= push_data;
            marker_q  <= push_marker;
            crc_q     <= push_crc;
        end

        assign row_valid[r]   = valid_q;
        assign row_slot[r]    = slot_q;
        assign row_gen[r]     = gen_q;
        assign row_granule[r] = granule_q;
        assign row_data[r]    = data_q;
        assign row_marker[r]  = marker_q;
        assign row_crc[r]     = crc_q;
    end

    // Read side in clk_pkt
    // Move the head row into a clk_pkt register first, so that the slot state
    // lookup and the staging handshake start from a clk_pkt flop and not from
    // a clk_core flop with one clk_core period to the pointer.
    assign head       = read_pointer[PW-1:0];
    assign head_valid = read_pointer != write_pointer;
    assign out_done   = out_valid && finished == 2'b11;
    assign out_load   = head_valid && (!out_valid || out_done);
    assign empty      = !head_valid && !out_valid;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            read_pointer <= '0;
            out_valid    <= 1'b0;
        end else begin
            if (out_load) begin
                read_pointer <= read_pointer + (PW+1)'(1);
                out_valid    <= 1'b1;
            end else if (out_done) begin
                out_valid <= 1'b0;
            end
        end
    end

    xts_icg u_out_gate (
        .clk        (clk_pkt),
        .enable     (out_load),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_row_valid <= row_valid[head];
        out_slot      <= row_slot[head];
        out_gen       <= row_gen[head];
        out_granule   <= row_granule[head];
        out_data      <= row_data[head];
        out_marker    <= row_marker[head];
        out_crc       <= row_crc[head];
    end

    // Write the output row to staging
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            current[p] = slot_open[out_slot[6*p +: SW]]
                         && slot_gen[2*out_slot[6*p +: 6] +: 2] == out_gen[2*p +: 2];
            live[p]    = out_valid && out_row_valid[p] && current[p] && !written[p];
        end
    end

    assign wr_valid   = live;
    assign wr_slot    = out_slot;
    assign wr_granule = out_granule;
    assign wr_data    = out_data;
    assign finished   = ~live | wr_ready;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            written <= '0;
        else if (out_done)
            written <= '0;
        else
            written <= written | (live & wr_ready);
    end

    // Report sectors whose last write has gone
    always_comb begin
        for (int p = 0; p < 2; p++)
            complete_valid[p] = out_done && out_row_valid[p] && out_marker[p] && current[p];
    end

    assign complete_slot = out_slot;
    assign complete_crc  = out_crc;

endmodule

// Packet parser
module xts_parser (
    input  logic         clk_pkt,
    input  logic         pkt_rst_n,
    input  logic         scan_en,
    input  logic         beat_valid,
    output logic         beat_pop,
    input  logic [255:0] beat_data,
    input  logic [31:0]  beat_keep,
    input  logic         beat_last,
    input  logic [105:0] beat_user,
    output logic         piece_valid,
    input  logic         piece_ready,
    output logic [1:0]   piece_kind,
    output logic [15:0]  piece_tag,
    output logic [7:0]   piece_cmd,
    output logic [63:0]  piece_lba,
    output logic [5:0]   piece_key,
    output logic [255:0] piece_data,
    output logic [31:0]  piece_mask,
    output logic [3:0]   piece_rotate,
    output logic [4:0]   piece_granule,
    output logic         piece_last,
    output logic         piece_enter,
    output logic [15:0]  piece_guard
);

    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_PI   = 2'd1;
    localparam logic [1:0] KIND_KEY  = 2'd2;

    logic        in_packet;
    logic        dropping;
    logic [1:0]  type_q;
    logic [5:0]  key_q;
    logic [15:0] tag_q;
    logic [7:0]  cmd_q;
    logic [3:0]  rotate_q;
    logic [8:0]  position_q;
    logic [63:0] lba_q;
    logic [63:0] lba_next_q;
    logic        second_half;
    logic [1:0]  tuple_q;

    logic        first;
    logic [1:0]  kind;
    logic        packet_drop;
    logic [5:0]  key;
    logic [15:0] tag;
    logic [7:0]  cmd;
    logic [3:0]  rotate;
    logic [8:0]  position;
    logic [63:0] lba;
    logic [63:0] lba_next;
    logic [4:0]  boundary;
    logic [31:0] low_mask;
    logic        split;
    logic        sector_end;
    logic [2:0]  tuple_count;
    logic        tuple_present;
    logic        tuple_final;
    logic        emit;
    logic        advance;
    logic        take;
    logic [31:0] mask;
    logic [4:0]  granule;
    logic        last;
    logic        enter;
    logic [15:0] guard;
    logic        load_piece;
    logic        start;
    logic        piece_clk;
    logic        descriptor_clk;
    logic        lba_clk;

    // Select descriptor fields
    assign first       = !in_packet;
    assign kind        = first ? beat_user[2:1] : type_q;
    assign packet_drop = first ? (!beat_user[0] || beat_user[2:1] == 2'd3) : dropping;
    assign key         = first ? beat_user[8:3] : key_q;
    assign tag         = first ? beat_user[97:82] : tag_q;
    assign cmd         = first ? beat_user[105:98] : cmd_q;
    assign rotate      = first ? beat_user[12:9] : rotate_q;
    assign position    = first ? beat_user[17:9] : position_q;
    assign lba         = first ? beat_user[81:18] : lba_q;
    assign lba_next    = first ? beat_user[81:18] + 64'd1 : lba_next_q;

    // Find a sector boundary inside the beat
    assign boundary   = 5'(6'd32 - {1'b0, position[4:0]});
    assign low_mask   = (32'd1 << boundary) - 32'd1;
    assign split      = (position > 9'd480) && ((beat_keep & ~low_mask) != 32'd0);
    assign sector_end = ({1'b0, position} + 10'd32) >= 10'd512;

    // Count whole protection tuples in the beat
    always_comb begin
        tuple_count = 3'd0;
        for (int j = 0; j < 4; j++) begin
            if (beat_keep[8*j+7])
                tuple_count = 3'(j + 1);
        end
    end

    assign tuple_present = {1'b0, tuple_q} < tuple_count;
    assign tuple_final   = {1'b0, tuple_q} + 3'd1 >= tuple_count;

    // Decide what this cycle emits
    always_comb begin
        emit    = 1'b0;
        take    = 1'b0;
        advance = 1'b0;
        mask    = beat_keep;
        last    = beat_last;
        enter   = first || position == 9'd0;
        if (beat_valid && (piece_ready || !piece_valid)) begin
            if (packet_drop) begin
                take = 1'b1;
            end else if (kind == KIND_DATA) begin
                emit = 1'b1;
                if (second_half) begin
                    mask  = beat_keep & ~low_mask;
                    enter = 1'b1;
                    take  = 1'b1;
                end else if (split) begin
                    mask    = beat_keep & low_mask;
                    last    = 1'b0;
                    advance = 1'b1;
                end else begin
                    take    = 1'b1;
                    advance = sector_end;
                end
            end else if (kind == KIND_PI) begin
                emit    = tuple_present;
                advance = tuple_present;
                take    = tuple_final;
            end else begin
                emit = 1'b1;
                take = 1'b1;
            end
        end
    end

    assign beat_pop   = take;
    assign granule    = position[8:4];
    assign guard      = {beat_data[64*tuple_q +: 8], beat_data[64*tuple_q+8 +: 8]};
    assign load_piece = emit;

    // Track the packet
    assign start = first && (emit || take);

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            in_packet   <= 1'b0;
            dropping    <= 1'b0;
            second_half <= 1'b0;
            tuple_q     <= '0;
        end else begin
            if (take)
                in_packet <= !beat_last;
            else if (start)
                in_packet <= 1'b1;
            if (start)
                dropping <= packet_drop || (kind == KIND_KEY);
            if (emit && kind == KIND_DATA)
                second_half <= split && !second_half;
            if (take)
                tuple_q <= '0;
            else if (emit && kind == KIND_PI)
                tuple_q <= tuple_q + 2'd1;
        end
    end

    xts_icg u_descriptor_gate (
        .clk        (clk_pkt),
        .enable     (start),
        .test_enable(scan_en),
        .gated_clk  (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
        type_q   <= kind;
        key_q    <= key;
        tag_q    <= tag;
        cmd_q    <= cmd;
        rotate_q <= rotate;
    end

    always_ff @(posedge clk_pkt) begin
        if (take && kind == KIND_DATA)
            position_q <= position + 9'd32;
        else if (start)
            position_q <= position;
    end

    xts_icg u_lba_gate (
        .clk        (clk_pkt),
        .enable     (advance || start),
        .test_enable(scan_en),
        .gated_clk  (lba_clk)
    );

    always_ff @(posedge lba_clk) begin
        lba_q      <= advance ? lba_next : lba;
        lba_next_q <= advance ? lba_next + 64'd1 : lba_next;
    end

    // Register the piece
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            piece_valid <= 1'b0;
        else if (piece_ready || !piece_valid)
            piece_valid <= emit;
    end

    xts_icg u_piece_gate (
        .clk        (clk_pkt),
        .enable     (load_piece),
        .test_enable(scan_en),
        .gated_clk  (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
        piece_kind    <= kind;
        piece_tag     <= tag;
        piece_cmd     <= cmd;
        piece_lba     <= lba;
        piece_key     <= key;
        piece_data    <= beat_data;
        piece_mask    <= mask;
        piece_rotate  <= rotate;
        piece_granule <= granule;
        piece_last    <= last;
        piece_enter   <= enter;
        piece_guard   <= guard;
    end

endmodule

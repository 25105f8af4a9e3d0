// Coverage unit
module xts_coverage #(
    parameter int NUM_SLOTS = 32,
    parameter int LANES     = 8
) (
    input  logic                 clk_core,
    input  logic                 core_rst_n,
    input  logic                 scan_en,
    input  logic                 pkt_edge_next,

    input  logic [LANES-1:0]     out_valid,
    output logic [LANES-1:0]     out_ready,
    input  logic [128*LANES-1:0] out_data,
    input  logic [16*LANES-1:0]  out_crc,
    input  logic [6*LANES-1:0]   out_slot,
    input  logic [2*LANES-1:0]   out_gen,
    input  logic [5*LANES-1:0]   out_granule,

    input  logic                 free_valid,
    input  logic [5:0]           free_slot,

    output logic                 push,
    input  logic                 push_room,
    output logic [1:0]           push_valid,
    output logic [11:0]          push_slot,
    output logic [3:0]           push_gen,
    output logic [9:0]           push_granule,
    output logic [255:0]         push_data,
    output logic [1:0]           push_marker,
    output logic [31:0]          push_crc,

    input  logic [5:0]           sent_count,
    output logic                 quiet
);

    localparam int SW = $clog2(NUM_SLOTS);

    localparam int N = NUM_SLOTS;
    localparam int L = LANES;

    // Per-slot coverage state
    logic [31:0]  bitmap      [N];
    logic [15:0]  accumulator [N];
    logic [1:0]   generation  [N];
    logic [N-1:0] full_seen;
    logic [N-1:0] clear;
    logic [N-1:0] row_full;

    // Retirement registers, one per lane
    logic [L-1:0] busy;
    logic [5:0]   held_slot    [L];
    logic [1:0]   held_gen     [L];
    logic [4:0]   held_granule [L];
    logic [15:0]  held_crc     [L];
    logic [127:0] held_data    [L];
    logic [L-1:0] held_clk;
    logic [L-1:0] capture;

    // Arrival order, one mask per capture cycle
    logic [L-1:0] arrival [8];
    logic [2:0]   arrival_head;
    logic [2:0]   arrival_tail;
    logic [3:0]   arrival_count;
    logic [L-1:0] current_mask;
    logic [L-1:0] rest_mask;
    logic [L-1:0] left_mask;
    logic [2:0]   pick   [2];
    logic [1:0]   picked;
    logic         refill;
    logic         from_queue;
    logic         queue_push;

    // Read pair, update pair and the pair before it
    logic [1:0]    read_valid;
    logic [2:0]    read_lane    [2];
    logic [SW-1:0] read_slot    [2];
    logic [4:0]    read_granule [2];
    logic [1:0]    read_gen     [2];
    logic [1:0]    write_valid;
    logic [2:0]    write_lane    [2];
    logic [SW-1:0] write_slot    [2];
    logic [4:0]    write_granule [2];
    logic [1:0]    write_gen     [2];
    logic [1:0]    write_seen;
    logic [1:0]    candidate;
    logic [1:0]    accept;
    logic [1:0]    mark_valid;
    logic [2:0]    mark_lane    [2];
    logic [SW-1:0] mark_slot    [2];
    logic [4:0]    mark_granule [2];
    logic [1:0]    mark_gen     [2];
    logic [1:0]    mark_now;
    logic [31:0]   row_set      [N];

    // Drain order of accepted entries
    logic [2:0]    order         [8];
    logic [SW-1:0] order_slot    [8];
    logic [1:0]    order_gen     [8];
    logic [4:0]    order_granule [8];
    logic [15:0]   order_crc     [8];
    logic [7:0]    order_marker;
    logic [7:0]    order_current;
    logic [1:0]    mark_current;
    logic [SW-1:0] slot_a;
    logic [SW-1:0] slot_b;
    logic [15:0]   crc_a;
    logic [15:0]   crc_b;
    logic [2:0]   order_head;
    logic [2:0]   order_tail;
    logic [3:0]   order_count;
    logic [2:0]   lane_a;
    logic [2:0]   lane_b;
    logic         found_a;
    logic         found_b;
    logic         drain;
    logic [L-1:0] drained;
    logic [L-1:0] dropped;
    logic         current_a;
    logic         current_b;
    logic         same_pair;
    logic [3:0]   captured;
    logic [L-1:0] capture_q;
    logic [5:0]   retired;

    function automatic logic same_granule(input logic [SW-1:0] slot_x, input logic [4:0] granule_x,
                                          input logic [SW-1:0] slot_y, input logic [4:0] granule_y);
        same_granule = slot_x == slot_y && granule_x == granule_y;
    endfunction

    function automatic logic at_most_two(input logic [L-1:0] mask);
        logic [3:0] count;
        count = '0;
        for (int l = 0; l < L; l++)
            count = count + 4'(mask[l]);
        at_most_two = count <= 4'd2;
    endfunction

    // Take retirements into free registers
    // Up to eight lanes retire in one cycle. The update below takes up to two a
    // cycle in arrival order, lowest lane first within a cycle.
    assign out_ready = ~busy;
    assign capture   = out_valid & ~busy;

    always_comb begin
        for (int s = 0; s < N; s++) begin
            clear[s]    = free_valid && pkt_edge_next && free_slot == 6'(s);
            row_full[s] = bitmap[s] == 32'hffffffff;
        end
    end

    for (genvar l = 0; l < L; l++) begin : g_held
        xts_icg u_gate (
            .clk        (clk_core),
            .enable     (capture[l]),
            .test_enable(scan_en),
            .gated_clk  (held_clk[l])
        );

        logic [5:0]   slot_q;
        logic [1:0]   gen_q;
        logic [4:0]   granule_q;
        logic [15:0]  crc_q;
        logic [127:0] data_q;

        always_ff @(posedge held_clk[l]) begin
            slot_q    <= out_slot[6*l +: 6];
            gen_q     <= out_gen[2*l +: 2];
            granule_q <= out_granule[5*l +: 5];
            crc_q     <= out_crc[16*l +: 16];
            data_q    <= out_data[128*l +: 128];
        end

        assign held_slot[l]    = slot_q;
        assign held_gen[l]     = gen_q;
        assign held_granule[l] = granule_q;
        assign held_crc[l]     = crc_q;
        assign held_data[l]    = data_q;
    end

    // Pick the next two retirements in arrival order
    // Picks come from one capture cycle at a time, held in a register of its
    // own, so that the pick does not start with a read of the mask queue.
    always_comb begin
        picked  = 2'b00;
        pick[0] = '0;
        pick[1] = '0;
        for (int l = L - 1; l >= 0; l--) begin
            if (current_mask[l]) begin
                pick[0]   = 3'(l);
                picked[0] = 1'b1;
            end
        end
        rest_mask = current_mask;
        rest_mask[pick[0]] = 1'b0;
        for (int l = L - 1; l >= 0; l--) begin
            if (rest_mask[l]) begin
                pick[1]   = 3'(l);
                picked[1] = 1'b1;
            end
        end
        left_mask = rest_mask;
        left_mask[pick[1]] = 1'b0;
    end

    // Count the mask bits directly, which is shallower than the two picks.
    assign refill     = at_most_two(current_mask);
    assign from_queue = refill && arrival_count != 4'd0;
    assign queue_push = capture != '0 && !(refill && arrival_count == 4'd0);

    // Write the tail entry on every capture, since the entry is free until the
    // tail moves past it.
    always_ff @(posedge clk_core) begin
        if (capture != '0)
            arrival[arrival_tail] <= capture;
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            current_mask  <= '0;
            arrival_head  <= '0;
            arrival_tail  <= '0;
            arrival_count <= '0;
        end else begin
            if (!refill)
                current_mask <= left_mask;
            else if (from_queue)
                current_mask <= arrival[arrival_head];
            else
                current_mask <= capture;
            if (queue_push)
                arrival_tail <= arrival_tail + 3'd1;
            if (from_queue)
                arrival_head <= arrival_head + 3'd1;
            arrival_count <= arrival_count + 4'(queue_push) - 4'(from_queue);
        end
    end

    // Latch the picked pair
    // The pair's slot, granule and generation are copied out of the retirement
    // registers here, so that the bitmap read and the update below start from
    // flops and not from an eight-way select.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            read_valid  <= '0;
            write_valid <= '0;
        end else begin
            read_valid  <= picked;
            write_valid <= read_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < 2; p++) begin
            read_lane[p]    <= pick[p];
            read_slot[p]    <= held_slot[pick[p]][SW-1:0];
            read_granule[p] <= held_granule[pick[p]];
            read_gen[p]     <= held_gen[pick[p]];
        end
    end

    // Read the bitmap bits of the pair
    always_ff @(posedge clk_core) begin
        for (int p = 0; p < 2; p++) begin
            write_lane[p]    <= read_lane[p];
            write_slot[p]    <= read_slot[p];
            write_granule[p] <= read_granule[p];
            write_gen[p]     <= read_gen[p];
            write_seen[p]    <= bitmap[read_slot[p]][read_granule[p]];
        end
    end

    // Resolve duplicates
    // The second of a pair loses to the first, and a copy accepted by the pair
    // before is forwarded because its bit was not yet in the bitmap when read.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            candidate[p] = write_valid[p] && !write_seen[p] && write_gen[p] == generation[write_slot[p]];
            accept[p]    = candidate[p];
            for (int q = 0; q < 2; q++) begin
                if (mark_valid[q] && same_granule(mark_slot[q], mark_granule[q], write_slot[p], write_granule[p]))
                    accept[p] = 1'b0;
            end
        end
        if (candidate[0] && same_granule(write_slot[0], write_granule[0], write_slot[1], write_granule[1]))
            accept[1] = 1'b0;
    end

    always_comb begin
        dropped = '0;
        for (int p = 0; p < 2; p++) begin
            if (write_valid[p] && !accept[p])
                dropped[write_lane[p]] = 1'b1;
        end
        for (int s = 0; s < N; s++) begin
            row_set[s] = '0;
            for (int p = 0; p < 2; p++) begin
                if (accept[p] && write_slot[p] == SW'(s))
                    row_set[s][write_granule[p]] = 1'b1;
            end
        end
    end

    // Update bitmap rows
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            for (int s = 0; s < N; s++) begin
                bitmap[s]     <= '0;
                generation[s] <= '0;
            end
        end else begin
            for (int s = 0; s < N; s++) begin
                if (clear[s]) begin
                    bitmap[s]     <= '0;
                    generation[s] <= generation[s] + 2'd1;
                end else begin
                    bitmap[s] <= bitmap[s] | row_set[s];
                end
            end
        end
    end

    // Mark the entry that completes its row
    always_comb begin
        for (int p = 0; p < 2; p++)
            mark_now[p] = mark_valid[p] && row_full[mark_slot[p]] && !full_seen[mark_slot[p]];
        if (mark_valid[1] && mark_slot[0] == mark_slot[1])
            mark_now[0] = 1'b0;
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            mark_valid <= '0;
            full_seen  <= '0;
        end else begin
            mark_valid <= accept;
            for (int s = 0; s < N; s++) begin
                for (int p = 0; p < 2; p++) begin
                    if (mark_now[p] && mark_slot[p] == SW'(s))
                        full_seen[s] <= 1'b1;
                end
                if (clear[s])
                    full_seen[s] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < 2; p++) begin
            mark_lane[p]    <= write_lane[p];
            mark_slot[p]    <= write_slot[p];
            mark_granule[p] <= write_granule[p];
            mark_gen[p]     <= write_gen[p];
        end
    end

    // Queue accepted entries in acceptance order
    // Keep a current flag with each queued entry
    // The flag is cleared when the entry's slot is freed, so that the drain does
    // not have to look up the slot's generation again.
    always_comb begin
        for (int p = 0; p < 2; p++)
            mark_current[p] = mark_gen[p] == generation[mark_slot[p]] && !clear[mark_slot[p]];
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            order_current <= '0;
        end else begin
            for (int e = 0; e < 8; e++) begin
                if (free_valid && pkt_edge_next && free_slot == 6'(order_slot[e]))
                    order_current[e] <= 1'b0;
            end
            if (mark_valid[0])
                order_current[order_tail] <= mark_current[0];
            if (mark_valid[1])
                order_current[order_tail + 3'(mark_valid[0])] <= mark_current[1];
        end
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            order_head  <= '0;
            order_tail  <= '0;
            order_count <= '0;
        end else begin
            if (mark_valid[0]) begin
                order[order_tail]         <= mark_lane[0];
                order_slot[order_tail]    <= mark_slot[0];
                order_gen[order_tail]     <= mark_gen[0];
                order_granule[order_tail] <= mark_granule[0];
                order_crc[order_tail]     <= held_crc[mark_lane[0]];
                order_marker[order_tail]  <= mark_now[0];
            end
            if (mark_valid[1]) begin
                order[order_tail + 3'(mark_valid[0])]         <= mark_lane[1];
                order_slot[order_tail + 3'(mark_valid[0])]    <= mark_slot[1];
                order_gen[order_tail + 3'(mark_valid[0])]     <= mark_gen[1];
                order_granule[order_tail + 3'(mark_valid[0])] <= mark_granule[1];
                order_crc[order_tail + 3'(mark_valid[0])]     <= held_crc[mark_lane[1]];
                order_marker[order_tail + 3'(mark_valid[0])]  <= mark_now[1];
            end
            order_tail  <= order_tail + 3'(mark_valid[0]) + 3'(mark_valid[1]);
            order_head  <= order_head + 3'(drain && found_a) + 3'(drain && found_b);
            order_count <= order_count + 4'(mark_valid[0]) + 4'(mark_valid[1])
                           - 4'(drain && found_a) - 4'(drain && found_b);
        end
    end

    // Drain two entries a clk_pkt cycle
    // The crossing registers are written only on clk_core edges where clk_pkt
    // does not rise, because clk_pkt logic reads them.
    assign found_a = order_count != 4'd0;
    assign found_b = order_count >= 4'd2;
    assign lane_a  = order[order_head];
    assign lane_b  = order[order_head + 3'd1];
    assign slot_a  = order_slot[order_head];
    assign slot_b  = order_slot[order_head + 3'd1];
    assign crc_a   = order_crc[order_head];
    assign crc_b   = order_crc[order_head + 3'd1];
    assign drain   = found_a && !pkt_edge_next && push_room;

    always_comb begin
        drained = '0;
        if (drain)
            drained[lane_a] = 1'b1;
        if (drain && found_b)
            drained[lane_b] = 1'b1;
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n)
            busy <= '0;
        else
            busy <= (busy | capture) & ~drained & ~dropped;
    end

    // Add CRC terms as entries drain
    // Drain order is acceptance order, so the marked entry, which is the last
    // of its sector, sees every other term of that sector already added.
    always_comb begin
        current_a = order_current[order_head];
        current_b = order_current[order_head + 3'd1];
        same_pair = slot_a == slot_b;
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            for (int s = 0; s < N; s++)
                accumulator[s] <= '0;
        end else begin
            for (int s = 0; s < N; s++) begin
                if (clear[s])
                    accumulator[s] <= '0;
                else
                    accumulator[s] <= accumulator[s]
                                      ^ ((drain && current_a && slot_a == SW'(s)) ? crc_a : 16'd0)
                                      ^ ((drain && found_b && current_b && slot_b == SW'(s)) ? crc_b : 16'd0);
            end
        end
    end

    // Report when every granule sent to the lanes has left this unit
    // The captures are counted a cycle late, off the lanes' output paths. A capture
    // still in the count register keeps quiet low.
    always_comb begin
        captured = '0;
        for (int l = 0; l < L; l++)
            captured = captured + 4'(capture_q[l]);
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            capture_q <= '0;
            retired   <= '0;
            quiet     <= 1'b0;
        end else begin
            capture_q <= capture;
            retired   <= retired + 6'(captured);
            if (!pkt_edge_next)
                quiet <= sent_count == retired && busy == '0 && capture == '0 && capture_q == '0;
        end
    end

    // Present the pair to the crossing FIFO
    assign push         = drain;
    assign push_valid   = {found_b, found_a};
    assign push_slot    = {6'(slot_b), 6'(slot_a)};
    assign push_gen     = {order_gen[order_head + 3'd1], order_gen[order_head]};
    assign push_granule = {order_granule[order_head + 3'd1], order_granule[order_head]};
    assign push_data    = {held_data[lane_b], held_data[lane_a]};
    assign push_marker  = {order_marker[order_head + 3'd1], order_marker[order_head]};
    assign push_crc     = {accumulator[slot_b] ^ crc_b ^ (same_pair ? crc_a : 16'd0),
                           accumulator[slot_a] ^ crc_a};

endmodule

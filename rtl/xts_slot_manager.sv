// Slot manager
module xts_slot_manager #(
    parameter int NUM_SLOTS = 32
) (
    input  logic                   clk_pkt,
    input  logic                   pkt_rst_n,
    input  logic                   scan_en,

    input  logic                   piece_valid,
    output logic                   piece_ready,
    input  logic [1:0]             piece_kind,
    input  logic [15:0]            piece_tag,
    input  logic [7:0]             piece_cmd,
    input  logic [63:0]            piece_lba,
    input  logic [5:0]             piece_key,
    input  logic [255:0]           piece_data,
    input  logic [31:0]            piece_mask,
    input  logic [3:0]             piece_rotate,
    input  logic [4:0]             piece_granule,
    input  logic                   piece_last,
    input  logic                   piece_enter,
    input  logic [15:0]            piece_guard,

    output logic                   align_valid,
    input  logic                   align_ready,
    output logic                   align_drop,
    output logic                   align_last,
    output logic [5:0]             align_slot,
    output logic [1:0]             align_gen,
    output logic [255:0]           align_data,
    output logic [31:0]            align_mask,
    output logic [3:0]             align_rotate,
    output logic [4:0]             align_granule,

    output logic [NUM_SLOTS-1:0]   slot_open,
    output logic [2*NUM_SLOTS-1:0] slot_gen,
    output logic [6*NUM_SLOTS-1:0] slot_key,
    output logic [NUM_SLOTS-1:0]   t0_ready,

    output logic                   alloc_valid,
    output logic [5:0]             alloc_slot,
    output logic [1:0]             alloc_gen,
    output logic [5:0]             alloc_key,
    output logic [63:0]            alloc_lba,
    input  logic                   prefetch_hit,
    input  logic [127:0]           prefetch_t0,
    input  logic                   demand_room,
    output logic                   prefetch_valid,
    output logic [5:0]             prefetch_key,
    output logic [63:0]            prefetch_lba,
    output logic                   prefetch_discard,
    input  logic                   t0_set_valid,
    input  logic [5:0]             t0_set_slot,
    input  logic [1:0]             t0_set_gen,
    input  logic                   jobs_idle,
    output logic                   key_job_valid,
    input  logic                   key_job_ready,
    output logic [127:0]           key_job_key,
    input  logic                   key_job_done,
    input  logic [127:0]           key_job_round10,

    output logic                   key_write_valid,
    output logic [5:0]             key_write_index,
    output logic [255:0]           key_write_word,

    output logic                   table_alloc_valid,
    input  logic                   table_alloc_grant,
    output logic [5:0]             table_alloc_slot,
    output logic [231:0]           table_alloc_word,
    output logic                   table_guard_valid,
    input  logic                   table_guard_grant,
    output logic [5:0]             table_guard_slot,
    output logic [1:0]             table_guard_gen,
    output logic [15:0]            table_guard,
    output logic                   table_history_valid,
    input  logic                   table_history_grant,
    output logic [5:0]             table_history_slot,
    input  logic                   table_history_return,
    input  logic [87:0]            table_read_identity,

    input  logic [1:0]             complete_valid,
    input  logic [11:0]            complete_slot,
    output logic                   event_valid,
    input  logic                   event_ready,
    output logic [5:0]             event_slot,
    output logic [2:0]             event_status,

    input  logic                   free_valid,
    input  logic [5:0]             free_slot,
    input  logic                   dma_stall,
    input  logic                   pipeline_idle
);

    localparam int SW = $clog2(NUM_SLOTS);

    localparam int N  = NUM_SLOTS;
    localparam int IW = 88;

    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_PI   = 2'd1;
    localparam logic [1:0] KIND_KEY  = 2'd2;

    localparam logic [1:0] STATE_FREE     = 2'd0;
    localparam logic [1:0] STATE_OPEN     = 2'd1;
    localparam logic [1:0] STATE_CLOSED   = 2'd2;
    localparam logic [1:0] STATE_RELEASED = 2'd3;

    localparam logic [2:0] STATUS_VERIFY  = 3'd0;
    localparam logic [2:0] STATUS_NO_KEY  = 3'd2;
    localparam logic [2:0] STATUS_RELOAD  = 3'd3;
    localparam logic [2:0] STATUS_TIMEOUT = 3'd4;

    localparam logic [1:0] LOAD_WAIT  = 2'd0;
    localparam logic [1:0] LOAD_JOB   = 2'd1;
    localparam logic [1:0] LOAD_ROUND = 2'd2;

    // Slot state
    logic [1:0]    state      [N];
    logic [1:0]    generation [N];
    logic [5:0]    key_index  [N];
    logic [IW-1:0] identity   [N];
    logic [4:0]    timer      [N];
    logic [N-1:0]  guard_present;
    logic [N-1:0]  data_complete;
    logic [N-1:0]  complete_now;
    logic [N-1:0]  pending;
    logic [2:0]    pending_status [N];
    logic [63:0]   key_valid;

    // History of released sectors
    logic [IW-1:0] history       [N];
    logic [N-1:0]  history_valid;
    logic [5:0]    history_pointer;

    // Free slots in freed order
    logic [5:0]    free_list [N];
    logic [5:0]    free_head;
    logic [5:0]    free_tail;
    logic [5:0]    free_first;
    logic          free_ready;
    logic [5:0]    cooldown [N];
    logic [6:0]    free_count;

    // Second lookup stage
    logic          l2_valid;
    logic [1:0]    l2_kind;
    logic [IW-1:0] l2_identity;
    logic [5:0]    l2_key;
    logic [255:0]  l2_data;
    logic [31:0]   l2_mask;
    logic [3:0]    l2_rotate;
    logic [4:0]    l2_granule;
    logic          l2_last;
    logic          l2_enter;
    logic [15:0]   l2_guard;
    logic [N-1:0]  l2_hit;
    logic          l2_history_hit;
    logic          l2_same;
    logic [5:0]    previous_slot;
    logic [1:0]    previous_gen;
    logic          previous_drop;

    logic [IW-1:0] l1_identity;
    logic [N-1:0]  cam_hit;
    logic          history_hit;
    logic          same_as_l2;
    logic          l2_move;
    logic          l2_load;
    logic          l2_clk;

    logic          hit_any;
    logic [5:0]    hit_slot;
    logic          need_alloc;
    logic [5:0]    result_slot;
    logic [1:0]    result_gen;
    logic          result_drop;
    logic          key_ok;
    logic          alloc_ok;
    logic          alloc_take;
    logic          wants_guard;
    logic          piece_done;
    logic          load_done;

    logic [1:0]    load_state;
    logic          reload;
    logic [5:0]    reload_index;

    logic [7:0]    prescaler;
    logic          tick;

    logic          copy_busy;
    logic [5:0]    copy_slot;
    logic          copy_found;
    logic [5:0]    copy_pick;
    logic          event_found;
    logic [5:0]    event_pick;
    logic          event_take;

    logic [N-1:0]  identity_clk;
    logic [N-1:0]  history_clk;

    // Export slot state
    always_comb begin
        for (int s = 0; s < N; s++) begin
            slot_open[s]         = state[s] == STATE_OPEN;
            slot_gen[2*s +: 2]   = generation[s];
            slot_key[6*s +: 6]   = key_index[s];
        end
    end

    // Compare the first stage against open slots and history
    assign l1_identity = {piece_tag, piece_cmd, piece_lba};

    always_comb begin
        history_hit = 1'b0;
        for (int s = 0; s < N; s++) begin
            cam_hit[s] = state[s] != STATE_FREE && identity[s] == l1_identity;
            if (history_valid[s] && history[s] == l1_identity)
                history_hit = 1'b1;
        end
    end

    assign same_as_l2 = l2_valid && l2_kind != KIND_KEY && l2_identity == l1_identity;
    assign piece_ready = !l2_valid || l2_move;
    assign l2_load     = piece_valid && piece_ready;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            l2_valid <= 1'b0;
        else if (piece_ready)
            l2_valid <= piece_valid;
    end

    xts_icg u_l2_gate (
        .clk        (clk_pkt),
        .enable     (l2_load),
        .test_enable(scan_en),
        .gated_clk  (l2_clk)
    );

    always_ff @(posedge l2_clk) begin
        l2_kind        <= piece_kind;
        l2_identity    <= l1_identity;
        l2_key         <= piece_key;
        l2_data        <= piece_data;
        l2_mask        <= piece_mask;
        l2_rotate      <= piece_rotate;
        l2_granule     <= piece_granule;
        l2_last        <= piece_last;
        l2_enter       <= piece_enter;
        l2_guard       <= piece_guard;
        l2_hit         <= cam_hit;
        l2_history_hit <= history_hit;
        l2_same        <= same_as_l2;
    end

    // Resolve the sector of the second stage
    always_comb begin
        hit_any  = 1'b0;
        hit_slot = '0;
        for (int s = N - 1; s >= 0; s--) begin
            if (l2_hit[s]) begin
                hit_any  = 1'b1;
                hit_slot = 6'(s);
            end
        end
    end

    assign key_ok = key_valid[l2_key];

    always_comb begin
        need_alloc  = 1'b0;
        result_slot = hit_slot;
        result_gen  = generation[hit_slot[SW-1:0]];
        result_drop = 1'b0;
        if (l2_same) begin
            result_slot = previous_slot;
            result_gen  = previous_gen;
            result_drop = previous_drop || state[previous_slot[SW-1:0]] != STATE_OPEN || generation[previous_slot[SW-1:0]] != previous_gen;
        end else if (hit_any) begin
            result_drop = state[hit_slot[SW-1:0]] != STATE_OPEN;
        end else if (l2_history_hit) begin
            result_drop = 1'b1;
        end else begin
            need_alloc  = 1'b1;
            result_slot = free_first;
            result_gen  = generation[free_first[SW-1:0]];
            result_drop = !key_ok;
        end
    end

    // Allocate a slot when the lookup missed
    assign free_ready = free_count != 7'd0 && cooldown[free_first[SW-1:0]] == 6'd0;
    assign alloc_ok   = free_ready && table_alloc_grant && (!key_ok || prefetch_hit || demand_room);
    assign wants_guard = l2_kind == KIND_PI && !result_drop && !need_alloc && !guard_present[result_slot[SW-1:0]];

    always_comb begin
        piece_done = 1'b0;
        if (l2_valid) begin
            if (l2_kind == KIND_KEY)
                piece_done = load_done;
            else if (need_alloc && !alloc_ok)
                piece_done = 1'b0;
            else if (wants_guard)
                piece_done = table_guard_grant;
            else if (l2_kind == KIND_DATA)
                piece_done = align_ready;
            else
                piece_done = 1'b1;
        end
    end

    assign l2_move    = piece_done;
    assign alloc_take = l2_valid && l2_kind != KIND_KEY && need_alloc && l2_move;

    assign table_alloc_valid = l2_valid && l2_kind != KIND_KEY && need_alloc && free_ready
                               && (!key_ok || prefetch_hit || demand_room) && (l2_kind != KIND_DATA || align_ready);
    assign table_alloc_slot  = free_first;
    assign table_alloc_word  = {(l2_kind == KIND_PI) ? l2_guard : 16'd0, l2_identity,
                                prefetch_hit ? prefetch_t0 : 128'd0};

    assign alloc_valid = alloc_take && key_ok;
    assign alloc_slot  = free_first;
    assign alloc_gen   = generation[free_first[SW-1:0]];
    assign alloc_key   = l2_key;
    assign alloc_lba   = l2_identity[63:0];

    assign table_guard_valid = l2_valid && wants_guard;
    assign table_guard_slot  = result_slot;
    assign table_guard_gen   = result_gen;
    assign table_guard       = l2_guard;

    // Start the tweak of the following sector
    assign prefetch_valid   = l2_valid && l2_move && l2_kind == KIND_DATA && l2_enter && !result_drop;
    assign prefetch_key     = l2_key;
    assign prefetch_lba     = l2_identity[63:0];

    // Hand data pieces to the aligner
    assign align_valid   = l2_valid && l2_kind == KIND_DATA && l2_move;
    assign align_drop    = result_drop;
    assign align_last    = l2_last;
    assign align_slot    = result_slot;
    assign align_gen     = result_gen;
    assign align_data    = l2_data;
    assign align_mask    = l2_mask;
    assign align_rotate  = l2_rotate;
    assign align_granule = l2_granule;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            previous_drop <= 1'b1;
        end else if (l2_valid && l2_move && l2_kind != KIND_KEY) begin
            previous_slot <= result_slot;
            previous_gen  <= result_gen;
            previous_drop <= result_drop;
        end
    end

    // Load a key once the pipeline is quiet
    assign key_job_valid   = l2_valid && l2_kind == KIND_KEY && load_state == LOAD_JOB;
    assign key_job_key     = l2_data[127:0];
    assign key_write_valid = l2_valid && l2_kind == KIND_KEY && load_state == LOAD_ROUND && key_job_done;
    assign key_write_index = l2_key;
    assign key_write_word  = {key_job_round10, l2_data[255:128]};
    assign load_done       = key_write_valid;
    assign reload          = key_write_valid;
    assign reload_index    = l2_key;
    assign prefetch_discard = reload;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            load_state <= LOAD_WAIT;
        end else begin
            case (load_state)
                LOAD_WAIT:
                    if (l2_valid && l2_kind == KIND_KEY && pipeline_idle && jobs_idle)
                        load_state <= LOAD_JOB;
                LOAD_JOB:
                    if (key_job_ready)
                        load_state <= LOAD_ROUND;
                LOAD_ROUND:
                    if (key_job_done)
                        load_state <= LOAD_WAIT;
                default:
                    load_state <= LOAD_WAIT;
            endcase
        end
    end

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            key_valid <= '0;
        else if (reload)
            key_valid[reload_index] <= 1'b1;
    end

    // Run the shared prescaler
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            prescaler <= '0;
        else if (!dma_stall)
            prescaler <= prescaler + 8'd1;
    end

    assign tick = !dma_stall && prescaler == 8'hff;

    // Update each slot
    always_comb begin
        for (int s = 0; s < N; s++)
            complete_now[s] = (complete_valid[0] && complete_slot[5:0] == 6'(s))
                              || (complete_valid[1] && complete_slot[11:6] == 6'(s));
    end

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            for (int s = 0; s < N; s++) begin
                state[s]          <= STATE_FREE;
                generation[s]     <= '0;
                timer[s]          <= '0;
                pending_status[s] <= '0;
            end
            guard_present <= '0;
            data_complete <= '0;
            pending       <= '0;
            t0_ready      <= '0;
        end else begin
            for (int s = 0; s < N; s++) begin
                if (state[s] == STATE_OPEN && tick)
                    timer[s] <= timer[s] + 5'd1;
                if (complete_now[s] && state[s] == STATE_OPEN)
                    data_complete[s] <= 1'b1;
                if (t0_set_valid && t0_set_slot == 6'(s) && t0_set_gen == generation[s])
                    t0_ready[s] <= 1'b1;
                if (table_guard_valid && table_guard_grant && result_slot == 6'(s))
                    guard_present[s] <= 1'b1;

                // Decide readiness and errors
                if (state[s] == STATE_OPEN) begin
                    if ((data_complete[s] || complete_now[s]) && guard_present[s]) begin
                        state[s]          <= STATE_CLOSED;
                        pending[s]        <= 1'b1;
                        pending_status[s] <= STATUS_VERIFY;
                    end else if (reload && key_index[s] == reload_index) begin
                        state[s]          <= STATE_CLOSED;
                        pending[s]        <= 1'b1;
                        pending_status[s] <= STATUS_RELOAD;
                    end else if (tick && timer[s] == 5'd31) begin
                        state[s]          <= STATE_CLOSED;
                        pending[s]        <= 1'b1;
                        pending_status[s] <= STATUS_TIMEOUT;
                    end
                end

                if (event_take && event_pick == 6'(s))
                    pending[s] <= 1'b0;

                // Open a sector
                if (alloc_take && free_first == 6'(s)) begin
                    state[s]          <= key_ok ? STATE_OPEN : STATE_CLOSED;
                    pending[s]        <= !key_ok;
                    pending_status[s] <= STATUS_NO_KEY;
                    timer[s]          <= '0;
                    guard_present[s]  <= l2_kind == KIND_PI;
                    data_complete[s]  <= 1'b0;
                    t0_ready[s]       <= prefetch_hit;
                end

                // Release a sector
                if (free_valid && free_slot == 6'(s)) begin
                    state[s]         <= STATE_RELEASED;
                    generation[s]    <= generation[s] + 2'd1;
                    guard_present[s] <= 1'b0;
                    data_complete[s] <= 1'b0;
                    t0_ready[s]      <= 1'b0;
                end
                if (table_history_return && copy_slot == 6'(s))
                    state[s] <= STATE_FREE;
            end
        end
    end

    // Keep identities in gated flops
    for (genvar s = 0; s < N; s++) begin : g_identity
        xts_icg u_gate (
            .clk        (clk_pkt),
            .enable     (alloc_take && free_first == 6'(s)),
            .test_enable(scan_en),
            .gated_clk  (identity_clk[s])
        );

        logic [IW-1:0] identity_q;
        logic [5:0]    key_q;

        always_ff @(posedge identity_clk[s]) begin
            identity_q <= l2_identity;
            key_q      <= l2_key;
        end

        assign identity[s]  = identity_q;
        assign key_index[s] = key_q;
    end

    // Pass ready sectors on in slot order
    always_comb begin
        event_found = 1'b0;
        event_pick  = '0;
        for (int s = N - 1; s >= 0; s--) begin
            if (pending[s]) begin
                event_found = 1'b1;
                event_pick  = 6'(s);
            end
        end
    end

    assign event_valid  = event_found;
    assign event_slot   = event_pick;
    assign event_status = pending_status[event_pick[SW-1:0]];
    assign event_take   = event_found && event_ready;

    // Copy a released identity into the history
    always_comb begin
        copy_found = 1'b0;
        copy_pick  = '0;
        for (int s = N - 1; s >= 0; s--) begin
            if (state[s] == STATE_RELEASED) begin
                copy_found = 1'b1;
                copy_pick  = 6'(s);
            end
        end
    end

    assign table_history_valid = copy_found && !copy_busy;
    assign table_history_slot  = copy_pick;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            copy_busy <= 1'b0;
        else if (table_history_valid && table_history_grant)
            copy_busy <= 1'b1;
        else if (table_history_return)
            copy_busy <= 1'b0;
    end

    always_ff @(posedge clk_pkt) begin
        if (table_history_valid && table_history_grant)
            copy_slot <= copy_pick;
    end

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            history_valid   <= '0;
            history_pointer <= '0;
        end else if (table_history_return) begin
            history_valid[history_pointer[SW-1:0]] <= 1'b1;
            history_pointer <= (history_pointer == 6'(N - 1)) ? 6'd0 : history_pointer + 6'd1;
        end
    end

    for (genvar h = 0; h < N; h++) begin : g_history
        xts_icg u_gate (
            .clk        (clk_pkt),
            .enable     (table_history_return && history_pointer == 6'(h)),
            .test_enable(scan_en),
            .gated_clk  (history_clk[h])
        );

        logic [IW-1:0] history_q;

        always_ff @(posedge history_clk[h]) begin
            history_q <= table_read_identity;
        end

        assign history[h] = history_q;
    end

    // Hold a freed slot back for 64 clk_pkt cycles
    // A granule in flight then meets its slot before the 2-bit generation can wrap.
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            for (int s = 0; s < N; s++)
                cooldown[s] <= '0;
        end else begin
            for (int s = 0; s < N; s++) begin
                if (free_valid && free_slot == 6'(s))
                    cooldown[s] <= 6'd63;
                else if (cooldown[s] != 6'd0)
                    cooldown[s] <= cooldown[s] - 6'd1;
            end
        end
    end

    // Keep the free list
    assign free_first = free_list[free_head[SW-1:0]];

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            for (int s = 0; s < N; s++)
                free_list[s] <= 6'(s);
            free_head  <= '0;
            free_tail  <= '0;
            free_count <= 7'(N);
        end else begin
            if (alloc_take)
                free_head <= (free_head == 6'(N - 1)) ? 6'd0 : free_head + 6'd1;
            if (table_history_return) begin
                free_list[free_tail[SW-1:0]] <= copy_slot;
                free_tail <= (free_tail == 6'(N - 1)) ? 6'd0 : free_tail + 6'd1;
            end
            free_count <= free_count + 7'(table_history_return) - 7'(alloc_take);
        end
    end

endmodule

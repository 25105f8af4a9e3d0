// Granule dispatcher
module xts_dispatcher #(
    parameter int NUM_SLOTS = 32,
    parameter int LANES     = 8
) (
    input  logic                   clk_pkt,
    input  logic                   pkt_rst_n,
    input  logic                   scan_en,
    input  logic [NUM_SLOTS-1:0]   slot_open,
    input  logic [2*NUM_SLOTS-1:0] slot_gen,
    input  logic [6*NUM_SLOTS-1:0] slot_key,
    input  logic [NUM_SLOTS-1:0]   t0_ready,

    input  logic [1:0]             head_valid,
    output logic [1:0]             head_take,
    input  logic [11:0]            head_slot,
    input  logic [3:0]             head_gen,
    input  logic [9:0]             head_granule,
    input  logic [255:0]           head_data,
    input  logic [1:0]             next_valid,
    input  logic [11:0]            next_slot,
    input  logic [3:0]             next_gen,

    output logic                   t0_read_valid,
    input  logic                   t0_read_grant,
    output logic [5:0]             t0_read_slot,
    input  logic                   t0_read_return,
    input  logic [127:0]           t0_read_data,
    output logic                   key_read_valid,
    input  logic                   key_read_grant,
    output logic [5:0]             key_read_index,
    input  logic                   key_read_return,
    input  logic [127:0]           key_read_data,

    output logic [LANES-1:0]       in_valid,
    input  logic [LANES-1:0]       in_ready,
    output logic [LANES-1:0]       in_first,
    output logic [128*LANES-1:0]   in_data,
    output logic [6*LANES-1:0]     in_slot,
    output logic [2*LANES-1:0]     in_gen,
    output logic [5*LANES-1:0]     in_granule,

    input  logic                   free_valid,
    input  logic [5:0]             free_slot,

    output logic                   ports_idle,
    output logic [5:0]             sent_count
);

    localparam int SW = $clog2(NUM_SLOTS);

    localparam logic [1:0] PORT_IDLE  = 2'd0;
    localparam logic [1:0] PORT_TEXT  = 2'd1;
    localparam logic [1:0] PORT_TWEAK = 2'd2;
    localparam logic [1:0] PORT_KEY   = 2'd3;

    // Contexts of T0 and round-10 key
    logic [1:0]   context_valid;
    logic [1:0]   context_tweak_ok;
    logic [1:0]   context_key_ok;
    logic [5:0]   context_slot  [2];
    logic [1:0]   context_gen   [2];
    logic [127:0] context_tweak [2];
    logic [127:0] context_key   [2];
    logic [1:0]   context_used;
    logic [1:0]   context_usable;
    logic [1:0]   tweak_clk;
    logic [1:0]   key_clk;

    // Lane ports
    logic [1:0]   port_state   [LANES];
    logic         port_context [LANES];
    logic [127:0] port_text    [LANES];
    logic [LANES-1:0] port_clk;
    logic [LANES-1:0] lane_free;

    // Head entries
    logic [5:0]   entry_slot [2];
    logic [1:0]   entry_gen  [2];
    logic [1:0]   entry_stale;
    logic [1:0]   entry_hit  [2];
    logic [1:0]   entry_ready;
    logic [1:0]   dispatch;
    logic         dispatch_context [2];
    logic [3:0]   lane_pick  [2];
    logic [1:0]   lane_found;
    logic [2*LANES-1:0] lane_rotated;
    logic [2:0]   lane_start;

    // Context load
    logic         loading;
    logic         load_context;
    logic         load_tweak_pending;
    logic         load_key_pending;
    logic         load_start;
    logic [1:0]   load_entry;
    logic [1:0]   load_gen;
    logic [5:0]   load_address;
    logic [3:0]   look_valid;
    logic [5:0]   look_slot  [4];
    logic [1:0]   look_gen   [4];
    logic [3:0]   look_stale;
    logic [1:0]   look_hit   [4];
    logic         load_want;
    logic         victim_found;
    logic         victim;
    logic [5:0]   load_slot;
    logic [3:0]   sent_now;

    // Check the head entries
    // A context may serve a dispatch once both of its reads are granted, because
    // the read data lands before the port presents the tweak beat.
    always_comb begin
        for (int c = 0; c < 2; c++)
            context_usable[c] = (context_tweak_ok[c] && context_key_ok[c])
                                || (loading && load_context == c[0] && !load_tweak_pending && !load_key_pending);
    end

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            entry_slot[e]  = head_slot[6*e +: 6];
            entry_gen[e]   = head_gen[2*e +: 2];
            entry_stale[e] = !slot_open[entry_slot[e][SW-1:0]] || slot_gen[2*entry_slot[e] +: 2] != entry_gen[e];
            for (int c = 0; c < 2; c++)
                entry_hit[e][c] = context_valid[c] && context_usable[c]
                                  && context_slot[c] == entry_slot[e] && context_gen[c] == entry_gen[e];
            entry_ready[e] = head_valid[e] && !entry_stale[e] && entry_hit[e] != 2'b00;
        end
    end

    // Find free lanes
    always_comb begin
        for (int l = 0; l < LANES; l++)
            lane_free[l] = in_ready[l] && (port_state[l] == PORT_IDLE || port_state[l] == PORT_KEY);
    end

    // Search from the lane after the last one used, so that granules spread
    // over all lanes instead of queueing in the low ones.
    assign lane_rotated = {lane_free, lane_free} >> lane_start;

    always_comb begin
        lane_found   = 2'b00;
        lane_pick[0] = '0;
        lane_pick[1] = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (lane_rotated[l]) begin
                lane_pick[1] = lane_pick[0];
                lane_pick[0] = 4'((l + int'(lane_start)) % LANES);
                lane_found   = {lane_found[0], 1'b1};
            end
        end
    end

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            lane_start <= '0;
        else if (dispatch[1])
            lane_start <= 3'((int'(lane_pick[dispatch[0] ? 1 : 0]) + 1) % LANES);
        else if (dispatch[0])
            lane_start <= 3'((int'(lane_pick[0]) + 1) % LANES);
    end

    // Dispatch in queue order
    always_comb begin
        dispatch[0]         = entry_ready[0] && lane_found[0];
        dispatch_context[0] = entry_hit[0][1];
        dispatch_context[1] = entry_hit[1][1];
        head_take[0]        = head_valid[0] && (entry_stale[0] || dispatch[0]);
        dispatch[1]         = entry_ready[1] && (!head_valid[0] || head_take[0])
                              && (dispatch[0] ? lane_found[1] : lane_found[0]);
        head_take[1]        = head_valid[1] && (!head_valid[0] || head_take[0]) && (entry_stale[1] || dispatch[1]);
    end

    // Load a context for the first waiting entry, looking one row ahead
    always_comb begin
        for (int e = 0; e < 4; e++) begin
            look_valid[e] = (e < 2) ? head_valid[e] : next_valid[e-2];
            look_slot[e]  = (e < 2) ? entry_slot[e] : next_slot[6*(e-2) +: 6];
            look_gen[e]   = (e < 2) ? entry_gen[e] : next_gen[2*(e-2) +: 2];
            look_stale[e] = !slot_open[look_slot[e][SW-1:0]] || slot_gen[2*look_slot[e] +: 2] != look_gen[e];
            for (int c = 0; c < 2; c++)
                look_hit[e][c] = context_valid[c] && context_slot[c] == look_slot[e] && context_gen[c] == look_gen[e];
        end
        load_want  = 1'b0;
        load_entry = '0;
        for (int e = 3; e >= 0; e--) begin
            if (look_valid[e] && !look_stale[e] && look_hit[e] == 2'b00) begin
                load_want  = 1'b1;
                load_entry = 2'(e);
            end
        end
        load_slot = look_slot[load_entry];
        load_gen  = look_gen[load_entry];
    end

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            context_used[c] = 1'b0;
            for (int l = 0; l < LANES; l++) begin
                if (port_state[l] != PORT_IDLE && port_context[l] == c[0])
                    context_used[c] = 1'b1;
            end
            for (int e = 0; e < 4; e++) begin
                if (look_valid[e] && look_hit[e][c])
                    context_used[c] = 1'b1;
            end
        end
        victim_found = 1'b0;
        victim       = 1'b0;
        for (int c = 1; c >= 0; c--) begin
            if (!context_used[c]) begin
                victim_found = 1'b1;
                victim       = c[0];
            end
        end
    end

    assign load_start = !loading && load_want && t0_ready[load_slot[SW-1:0]] && victim_found;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            loading            <= 1'b0;
            load_tweak_pending <= 1'b0;
            load_key_pending   <= 1'b0;
            context_valid      <= '0;
            context_tweak_ok   <= '0;
            context_key_ok     <= '0;
        end else begin
            if (load_start) begin
                loading                      <= 1'b1;
                load_context                 <= victim;
                load_tweak_pending           <= !t0_read_grant;
                load_key_pending             <= !key_read_grant;
                context_valid[victim]        <= 1'b1;
                context_tweak_ok[victim]     <= 1'b0;
                context_key_ok[victim]       <= 1'b0;
                context_slot[victim]         <= load_slot;
                context_gen[victim]          <= load_gen;
            end else begin
                if (t0_read_grant)
                    load_tweak_pending <= 1'b0;
                if (key_read_grant)
                    load_key_pending <= 1'b0;
                if (t0_read_return)
                    context_tweak_ok[load_context] <= 1'b1;
                if (key_read_return)
                    context_key_ok[load_context] <= 1'b1;
                if (loading && (context_tweak_ok[load_context] || t0_read_return)
                    && (context_key_ok[load_context] || key_read_return))
                    loading <= 1'b0;
            end

            // Forget a freed slot, because its generation can come round again
            // A context loaded in this cycle is compared by the slot it is loaded with.
            for (int c = 0; c < 2; c++) begin
                if (free_valid && ((load_start && victim == c[0]) ? load_slot : context_slot[c]) == free_slot)
                    context_valid[c] <= 1'b0;
            end
        end
    end

    // Start both reads in the cycle the load begins
    assign load_address   = load_start ? load_slot : context_slot[load_context];
    assign t0_read_valid  = load_start || (loading && load_tweak_pending);
    assign t0_read_slot   = load_address;
    assign key_read_valid = load_start || (loading && load_key_pending);
    assign key_read_index = slot_key[6*load_address +: 6];

    for (genvar c = 0; c < 2; c++) begin : g_context
        xts_icg u_tweak_gate (
            .clk        (clk_pkt),
            .enable     (t0_read_return && load_context == c[0]),
            .test_enable(scan_en),
            .gated_clk  (tweak_clk[c])
        );

        xts_icg u_key_gate (
            .clk        (clk_pkt),
            .enable     (key_read_return && load_context == c[0]),
            .test_enable(scan_en),
            .gated_clk  (key_clk[c])
        );

        logic [127:0] tweak_q;
        logic [127:0] key_q;

        always_ff @(posedge tweak_clk[c]) begin
            tweak_q <= t0_read_data;
        end

        always_ff @(posedge key_clk[c]) begin
            key_q <= key_read_data;
        end

        assign context_tweak[c] = tweak_q;
        assign context_key[c]   = key_q;
    end

    // Count granules handed to the lanes
    always_comb begin
        ports_idle = 1'b1;
        sent_now   = '0;
        for (int l = 0; l < LANES; l++) begin
            if (port_state[l] != PORT_IDLE)
                ports_idle = 1'b0;
            if (port_state[l] == PORT_KEY && in_ready[l])
                sent_now = sent_now + 4'd1;
        end
    end

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            sent_count <= '0;
        else
            sent_count <= sent_count + 6'(sent_now);
    end

    // Drive the lane ports
    for (genvar l = 0; l < LANES; l++) begin : g_port
        logic start;
        logic which;

        assign start = (dispatch[0] && lane_pick[0] == 4'(l))
                       || (dispatch[1] && lane_pick[dispatch[0] ? 1 : 0] == 4'(l));
        assign which = (dispatch[0] && lane_pick[0] == 4'(l)) ? 1'b0 : 1'b1;

        always_ff @(posedge clk_pkt) begin
            if (!pkt_rst_n) begin
                port_state[l] <= PORT_IDLE;
            end else if (start) begin
                port_state[l] <= PORT_TEXT;
            end else if (in_valid[l] && in_ready[l]) begin
                port_state[l] <= (port_state[l] == PORT_KEY) ? PORT_IDLE : port_state[l] + 2'd1;
            end
        end

        xts_icg u_gate (
            .clk        (clk_pkt),
            .enable     (start),
            .test_enable(scan_en),
            .gated_clk  (port_clk[l])
        );

        logic         context_q;
        logic [127:0] text_q;
        logic [5:0]   slot_q;
        logic [1:0]   gen_q;
        logic [4:0]   granule_q;

        always_ff @(posedge port_clk[l]) begin
            context_q <= dispatch_context[which];
            text_q    <= head_data[128*which +: 128];
            slot_q    <= entry_slot[which];
            gen_q     <= entry_gen[which];
            granule_q <= head_granule[5*which +: 5];
        end

        assign port_context[l]      = context_q;
        assign port_text[l]         = text_q;
        assign in_slot[6*l +: 6]    = slot_q;
        assign in_gen[2*l +: 2]     = gen_q;
        assign in_granule[5*l +: 5] = granule_q;

        assign in_valid[l] = port_state[l] != PORT_IDLE;
        assign in_first[l] = port_state[l] == PORT_TEXT;

        always_comb begin
            case (port_state[l])
                PORT_TWEAK: in_data[128*l +: 128] = context_tweak[port_context[l]];
                PORT_KEY:   in_data[128*l +: 128] = context_key[port_context[l]];
                default:    in_data[128*l +: 128] = port_text[l];
            endcase
        end
    end

endmodule

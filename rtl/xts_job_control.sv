// Tweak job control
module xts_job_control (
    input  logic         clk_pkt,
    input  logic         pkt_rst_n,
    input  logic         scan_en,

    input  logic         alloc_valid,
    input  logic [5:0]   alloc_slot,
    input  logic [1:0]   alloc_gen,
    input  logic [5:0]   alloc_key,
    input  logic [63:0]  alloc_lba,
    output logic         prefetch_hit,
    output logic [127:0] prefetch_t0,
    output logic         demand_room,
    input  logic         prefetch_valid,
    input  logic [5:0]   prefetch_key,
    input  logic [63:0]  prefetch_lba,
    input  logic         prefetch_discard,
    input  logic [5:0]   discard_key,
    output logic         jobs_idle,

    input  logic         key_job_valid,
    output logic         key_job_ready,
    input  logic [127:0] key_job_key,
    output logic         key_job_done,
    output logic [127:0] key_job_round10,

    output logic         key_read_valid,
    output logic [5:0]   key_read_index,
    input  logic         key_read_return,
    input  logic [127:0] key_read_data,

    output logic         t0_write_valid,
    input  logic         t0_write_grant,
    output logic [5:0]   t0_write_slot,
    output logic [1:0]   t0_write_gen,
    output logic [127:0] t0_write_data,

    output logic         job_valid,
    input  logic         job_ready,
    output logic         job_kind,
    output logic [127:0] job_key,
    output logic [127:0] job_block,
    output logic [7:0]   job_id,
    output logic         job_abort,
    input  logic         done_valid,
    input  logic [7:0]   done_id,
    input  logic [127:0] done_data
);

    localparam int DEPTH = 4;

    localparam logic [1:0] SOURCE_DEMAND   = 2'd0;
    localparam logic [1:0] SOURCE_PREFETCH = 2'd1;
    localparam logic [1:0] SOURCE_KEY      = 2'd2;

    localparam logic [1:0] PREFETCH_IDLE   = 2'd0;
    localparam logic [1:0] PREFETCH_WANT   = 2'd1;
    localparam logic [1:0] PREFETCH_ISSUED = 2'd2;
    localparam logic [1:0] PREFETCH_DONE   = 2'd3;

    // Demand queue
    logic [5:0]   demand_slot [DEPTH];
    logic [1:0]   demand_gen  [DEPTH];
    logic [5:0]   demand_key  [DEPTH];
    logic [63:0]  demand_lba  [DEPTH];
    logic [1:0]   demand_head;
    logic [1:0]   demand_tail;
    logic [2:0]   demand_count;
    logic         demand_push;
    logic         demand_pop;

    // Prefetch register
    logic [1:0]   prefetch_state;
    logic [5:0]   prefetch_key_q;
    logic [63:0]  prefetch_lba_q;
    logic [127:0] prefetch_t0_q;
    logic         t0_clk;
    logic         prefetch_t0_clk;
    logic         prefetch_clk;
    logic         prep_clk;
    logic [DEPTH-1:0] demand_clk;
    logic         prefetch_bound;
    logic [5:0]   prefetch_slot;
    logic [1:0]   prefetch_gen;
    logic [1:0]   prefetch_next;
    logic         bound_next;
    logic         replace;
    logic         prefetch_issuing;
    logic         adopt;
    logic         alloc_match;
    logic         request_match;
    logic [63:0]  request_lba;

    // Key read stage
    logic         prep_busy;
    logic [1:0]   prep_source;
    logic [5:0]   prep_slot;
    logic [1:0]   prep_gen;
    logic [63:0]  prep_lba;
    logic         prep_start;
    logic         prep_demand;
    logic         prep_prefetch;

    // Request register
    logic         request_valid;
    logic [1:0]   request_source;
    logic [5:0]   request_slot;
    logic [1:0]   request_gen;
    logic [7:0]   request_id;
    logic         request_load;
    logic         request_clk;
    logic [7:0]   next_id;

    // Job in the tweak unit
    logic         run_valid;
    logic [1:0]   run_source;
    logic [5:0]   run_slot;
    logic [1:0]   run_gen;
    logic [7:0]   run_id;
    logic         run_done;
    logic         run_abort;
    logic         abort_request;

    // Handshake with the tweak unit
    logic         accepted;

    // Serve allocations from the prefetch
    assign alloc_match   = prefetch_key_q == alloc_key && prefetch_lba_q == alloc_lba;
    assign prefetch_hit  = prefetch_state == PREFETCH_DONE && alloc_match;
    assign prefetch_t0   = prefetch_t0_q;
    assign demand_room   = demand_count != 3'(DEPTH);
    assign prefetch_issuing = prep_start && prep_prefetch;
    assign adopt             = alloc_valid && alloc_match && !prefetch_bound && !(run_done && run_source == SOURCE_PREFETCH)
                              && (prefetch_state == PREFETCH_ISSUED || prefetch_issuing);
    assign demand_push      = alloc_valid && !prefetch_hit && !adopt;

    assign request_lba   = prefetch_lba + 64'd1;
    assign request_match = prefetch_state != PREFETCH_IDLE && prefetch_key_q == prefetch_key && prefetch_lba_q == request_lba;

    // Choose the next job to prepare
    assign key_job_ready  = !prep_busy && !request_valid && key_job_valid;
    assign prep_demand    = !key_job_valid && demand_count != 3'd0;
    assign prep_prefetch  = !key_job_valid && demand_count == 3'd0 && prefetch_state == PREFETCH_WANT;
    assign key_read_index = prep_demand ? demand_key[demand_head] : prefetch_key_q;

    // Read the key without waiting for a grant
    // The only other user of the key table port is the write at the end of a
    // key job, so the read is held off while a key job runs. That keeps the
    // tweak result, which arrives late in the cycle, out of this decision.
    assign key_read_valid = !prep_busy && !request_valid && !(run_valid && run_source == SOURCE_KEY)
                            && (prep_demand || prep_prefetch);
    assign prep_start     = key_read_valid;
    assign demand_pop     = prep_start && prep_demand;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            prep_busy <= 1'b0;
        end else if (prep_start) begin
            prep_busy <= 1'b1;
        end else if (key_read_return) begin
            prep_busy <= 1'b0;
        end
    end

    xts_icg u_prep_gate (
        .clk        (clk_pkt),
        .enable     (prep_start),
        .test_enable(scan_en),
        .gated_clk  (prep_clk)
    );

    always_ff @(posedge prep_clk) begin
        prep_source <= prep_demand ? SOURCE_DEMAND : SOURCE_PREFETCH;
        prep_slot   <= demand_slot[demand_head];
        prep_gen    <= demand_gen[demand_head];
        prep_lba    <= prep_demand ? demand_lba[demand_head] : prefetch_lba_q;
    end

    // Load the request
    assign request_load = key_job_ready || (prep_busy && key_read_return);

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            request_valid <= 1'b0;
            next_id       <= '0;
        end else begin
            if (request_load)
                request_valid <= 1'b1;
            else if (accepted)
                request_valid <= 1'b0;
            if (request_load)
                next_id <= next_id + 8'd1;
        end
    end

    xts_icg u_request_gate (
        .clk        (clk_pkt),
        .enable     (request_load),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_id <= next_id;
        if (key_job_ready) begin
            request_source <= SOURCE_KEY;
            job_kind       <= 1'b1;
            job_key        <= key_job_key;
            job_block      <= '0;
        end else begin
            request_source <= prep_source;
            request_slot   <= prep_slot;
            request_gen    <= prep_gen;
            job_kind       <= 1'b0;
            job_key        <= key_read_data;
            job_block      <= {64'd0, prep_lba};
        end
    end

    assign job_id = request_id;

    // Hand the request to clk_core
    // The tweak unit takes a job on a clk_pkt edge and changes job_ready only
    // between them, so the handshake is seen once on this side. It raises
    // job_ready only in the cycle that it publishes or drops its job, so a
    // ready unit never has a result that this side has not seen, and the
    // request needs no term from done_id (which would put the id compare in
    // front of the tweak unit's state register).
    assign job_valid = request_valid;
    assign accepted  = job_valid && job_ready;

    // Abort an unbound prefetch when a demand waits
    assign run_abort = run_valid && run_source == SOURCE_PREFETCH && !prefetch_bound && demand_count != 3'd0 && !run_done && !adopt;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            abort_request <= 1'b0;
        else
            abort_request <= run_abort;
    end

    assign job_abort = abort_request;

    // Track the running job
    assign run_done = run_valid && done_valid && done_id == run_id;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            run_valid <= 1'b0;
        end else if (accepted) begin
            run_valid <= 1'b1;
        end else if (run_done || run_abort) begin
            run_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk_pkt) begin
        if (accepted) begin
            run_source <= request_source;
            run_slot   <= request_slot;
            run_gen    <= request_gen;
            run_id     <= request_id;
        end
    end

    // Register the key job's completion before the slot manager, which holds
    // ingress on it; the compare of done_id is then the only logic behind
    // the clk_core launch. Ingress is held for the whole key load, so the
    // extra cycle delays nothing else.
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            key_job_done <= 1'b0;
        else
            key_job_done <= run_done && run_source == SOURCE_KEY;
    end

    assign key_job_round10 = done_data;

    // Write a finished tweak into the slot table
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            t0_write_valid <= 1'b0;
        end else if (run_done && run_source == SOURCE_DEMAND) begin
            t0_write_valid <= 1'b1;
        end else if (run_done && run_source == SOURCE_PREFETCH && prefetch_bound) begin
            t0_write_valid <= 1'b1;
        end else if (t0_write_grant) begin
            t0_write_valid <= 1'b0;
        end
    end

    xts_icg u_t0_gate (
        .clk        (clk_pkt),
        .enable     (run_done && run_source != SOURCE_KEY),
        .test_enable(scan_en),
        .gated_clk  (t0_clk)
    );

    always_ff @(posedge t0_clk) begin
        t0_write_slot <= (run_source == SOURCE_DEMAND) ? run_slot : prefetch_slot;
        t0_write_gen  <= (run_source == SOURCE_DEMAND) ? run_gen : prefetch_gen;
        t0_write_data <= done_data;
    end

    // Update the prefetch register
    always_comb begin
        prefetch_next = prefetch_state;
        bound_next    = prefetch_bound;
        replace       = 1'b0;
        if (prefetch_issuing)
            prefetch_next = PREFETCH_ISSUED;
        if (alloc_valid && alloc_match && prefetch_state == PREFETCH_DONE)
            prefetch_next = PREFETCH_IDLE;
        if (alloc_valid && alloc_match && prefetch_state == PREFETCH_WANT && !prefetch_issuing)
            prefetch_next = PREFETCH_IDLE;
        if (adopt)
            bound_next = 1'b1;
        if (run_abort)
            prefetch_next = PREFETCH_IDLE;
        if (run_done && run_source == SOURCE_PREFETCH) begin
            prefetch_next = prefetch_bound ? PREFETCH_IDLE : PREFETCH_DONE;
            bound_next    = 1'b0;
        end
        if (prefetch_discard && prefetch_state == PREFETCH_DONE && prefetch_key_q == discard_key)
            prefetch_next = PREFETCH_IDLE;
        if (prefetch_valid && !request_match && prefetch_next != PREFETCH_ISSUED && !prefetch_issuing) begin
            prefetch_next = PREFETCH_WANT;
            bound_next    = 1'b0;
            replace       = 1'b1;
        end
    end

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            prefetch_state <= PREFETCH_IDLE;
            prefetch_bound <= 1'b0;
        end else begin
            prefetch_state <= prefetch_next;
            prefetch_bound <= bound_next;
        end
    end

    xts_icg u_prefetch_gate (
        .clk        (clk_pkt),
        .enable     (replace),
        .test_enable(scan_en),
        .gated_clk  (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
        prefetch_key_q <= prefetch_key;
        prefetch_lba_q <= request_lba;
    end

    always_ff @(posedge clk_pkt) begin
        if (adopt) begin
            prefetch_slot <= alloc_slot;
            prefetch_gen  <= alloc_gen;
        end
    end

    xts_icg u_prefetch_t0_gate (
        .clk        (clk_pkt),
        .enable     (run_done && run_source == SOURCE_PREFETCH),
        .test_enable(scan_en),
        .gated_clk  (prefetch_t0_clk)
    );

    always_ff @(posedge prefetch_t0_clk) begin
        prefetch_t0_q <= done_data;
    end

    // Keep the demand queue
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            demand_head  <= '0;
            demand_tail  <= '0;
            demand_count <= '0;
        end else begin
            if (demand_push)
                demand_tail <= demand_tail + 2'd1;
            if (demand_pop)
                demand_head <= demand_head + 2'd1;
            demand_count <= demand_count + 3'(demand_push) - 3'(demand_pop);
        end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_demand
        xts_icg u_gate (
            .clk        (clk_pkt),
            .enable     (demand_push && demand_tail == 2'(e)),
            .test_enable(scan_en),
            .gated_clk  (demand_clk[e])
        );

        logic [5:0]  slot_q;
        logic [1:0]  gen_q;
        logic [5:0]  key_q;
        logic [63:0] lba_q;

        always_ff @(posedge demand_clk[e]) begin
            slot_q <= alloc_slot;
            gen_q  <= alloc_gen;
            key_q  <= alloc_key;
            lba_q  <= alloc_lba;
        end

        assign demand_slot[e] = slot_q;
        assign demand_gen[e]  = gen_q;
        assign demand_key[e]  = key_q;
        assign demand_lba[e]  = lba_q;
    end

    assign jobs_idle = demand_count == 3'd0 && (prefetch_state == PREFETCH_IDLE || prefetch_state == PREFETCH_DONE)
                       && !prep_busy && !request_valid && !run_valid && !t0_write_valid;

endmodule

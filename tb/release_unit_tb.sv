`timescale 1ns/1ps
// Release path unit testbench
module release_unit_tb;

    parameter int NUM_SLOTS = 32;

    localparam int  MAX_OPEN        = 6;
    localparam int  WRITE_BURST     = 8;
    localparam int  WATCHDOG_CORE   = 400000;
    localparam int  VERIFIED_LATENCY = 10;
    localparam int  ERROR_LATENCY    = 2;
    localparam int  FREE_LATENCY     = 4;
    localparam real SECTOR_TARGET    = 11.0;

    // Divide clk_core like the on-block dividers
    logic       clk_core = 1'b0;
    logic [1:0] divider  = 2'd0;
    logic       clk_pkt;
    logic       clk_dma;
    longint     core_edge = 0;

    always #0.4706 clk_core = ~clk_core;

    always @(posedge clk_core) begin
        divider   <= divider + 2'd1;
        core_edge <= core_edge + 1;
    end

    assign clk_pkt = ~divider[0];

    // Let clk_dma lag by 10 ps when asked, so that a clk_pkt register read by
    // clk_dma logic and changed on a shared edge shows up as a failure.
    logic clk_dma_shared;
    logic clk_dma_late = 1'b1;
    bit   dma_skew     = 1'b0;

    assign clk_dma_shared = ~divider[1];

    always @(clk_dma_shared) begin
        clk_dma_late <= #0.01 clk_dma_shared;
    end

    assign clk_dma = dma_skew ? clk_dma_late : clk_dma_shared;

    // Connect the release path
    logic         pkt_rst_n;
    logic         dma_rst_n;
    logic [1:0]   wr_valid;
    logic [1:0]   wr_ready;
    logic [11:0]  wr_slot;
    logic [9:0]   wr_granule;
    logic [255:0] wr_data;
    logic         ready_valid;
    logic         ready_ready;
    logic [5:0]   ready_slot;
    logic [2:0]   ready_status;
    logic [15:0]  ready_tag;
    logic [63:0]  ready_lba;
    logic         free_valid;
    logic [5:0]   free_slot;
    logic         dma_stall;
    logic         dma_valid;
    logic [511:0] dma_data;
    logic         dma_first;
    logic         dma_last;
    logic [15:0]  dma_tag;
    logic [63:0]  dma_lba;
    logic [2:0]   dma_status;
    logic         dma_ready;

    xts_release #(
        .NUM_SLOTS(NUM_SLOTS)
    ) dut (
        .clk_pkt     (clk_pkt),
        .clk_dma     (clk_dma),
        .pkt_rst_n   (pkt_rst_n),
        .dma_rst_n   (dma_rst_n),
        .scan_en     (1'b0),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_slot     (wr_slot),
        .wr_granule  (wr_granule),
        .wr_data     (wr_data),
        .ready_valid (ready_valid),
        .ready_ready (ready_ready),
        .ready_slot  (ready_slot),
        .ready_status(ready_status),
        .ready_tag   (ready_tag),
        .ready_lba   (ready_lba),
        .free_valid  (free_valid),
        .free_slot   (free_slot),
        .dma_stall   (dma_stall),
        .dma_valid   (dma_valid),
        .dma_data    (dma_data),
        .dma_first   (dma_first),
        .dma_last    (dma_last),
        .dma_tag     (dma_tag),
        .dma_lba     (dma_lba),
        .dma_status  (dma_status),
        .dma_ready   (dma_ready)
    );

    // Test knobs
    string  test_name;
    int     write_pct      = 72;
    int     write_credit   = 0;
    int     ready_pct      = 80;
    int     dma_ready_pct  = 70;
    int     error_pct      = 15;
    int     sector_budget  = 600;
    int     open_limit     = MAX_OPEN;
    bit     traffic_on     = 1'b0;
    bit     hold_records   = 1'b0;

    // Reference state
    logic [127:0] image [NUM_SLOTS][32];
    int           slot_tag      [NUM_SLOTS];
    longint       slot_lba      [NUM_SLOTS];
    int           slot_status   [NUM_SLOTS];
    int           slot_target   [NUM_SLOTS];
    int           slot_accepted [NUM_SLOTS];
    int           free_list     [$];
    int           job_slot      [$];
    int           job_granule   [$];
    int           ready_queue   [$];
    int           expect_queue  [$];
    longint       expect_stamp  [$];
    int           free_expect   [$];
    longint       free_stamp    [$];

    int     errors          = 0;
    int     opened          = 0;
    int     writing         = 0;
    int     released        = 0;
    int     freed           = 0;
    int     beats_seen      = 0;
    int     error_beats     = 0;
    int     stall_cycles    = 0;
    int     expect_beat     = 0;
    longint writes_offered  = 0;
    longint writes_accepted = 0;
    longint port_cycles     = 0;
    longint port_blocked    = 0;
    int     latency_verified = -1;
    int     latency_error    = -1;
    bit     measure_latency  = 1'b0;
    longint latency_accept   = 0;
    int     latency_status   = 0;
    bit     latency_waiting  = 1'b0;
    bit     flush            = 1'b0;
    bit     in_reset_dma     = 1'b0;

    logic         port_valid   [2];
    logic [5:0]   port_slot    [2];
    logic [4:0]   port_granule [2];
    logic [127:0] port_data    [2];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            wr_valid[p]             = port_valid[p];
            wr_slot[6*p +: 6]       = port_slot[p];
            wr_granule[5*p +: 5]    = port_granule[p];
            wr_data[128*p +: 128]   = port_data[p];
        end
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR t=%0t %s", $time, message);
    endtask

    function automatic logic [127:0] random_granule();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    // Reset the reference state
    task automatic clear_model();
        free_list.delete();
        for (int s = 0; s < NUM_SLOTS; s++)
            free_list.push_back(s);
        job_slot.delete();
        job_granule.delete();
        ready_queue.delete();
        expect_queue.delete();
        expect_stamp.delete();
        free_expect.delete();
        free_stamp.delete();
        writing     = 0;
        expect_beat = 0;
    endtask

    // Open a sector in a free slot
    task automatic open_sector();
        int slot;
        int order [32];
        slot = free_list.pop_front();
        slot_tag[slot]      = $urandom_range(16'hffff);
        slot_lba[slot]      = {$urandom(), $urandom()};
        slot_status[slot]   = ($urandom_range(99) < error_pct) ? $urandom_range(4, 1) : 0;
        slot_target[slot]   = (slot_status[slot] == 0) ? 32 : $urandom_range(32);
        slot_accepted[slot] = 0;
        for (int g = 0; g < 32; g++)
            order[g] = g;
        order.shuffle();
        for (int g = 0; g < slot_target[slot]; g++) begin
            image[slot][order[g]] = random_granule();
            job_slot.push_back(slot);
            job_granule.push_back(order[g]);
        end
        opened++;
        if (slot_target[slot] == 0)
            ready_queue.push_back(slot);
        else
            writing++;
    endtask

    // Drive the clk_pkt side
    always @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            if (ready_ready || wr_ready != 2'b00)
                fail("ready asserted during clk_pkt reset");
            port_valid[0] <= 1'b0;
            port_valid[1] <= 1'b0;
            ready_valid   <= 1'b0;
        end else if (flush) begin
            port_valid[0] <= 1'b0;
            port_valid[1] <= 1'b0;
            ready_valid   <= 1'b0;
        end else begin
            // Retire accepted writes
            for (int p = 0; p < 2; p++) begin
                if (port_valid[p]) begin
                    port_cycles++;
                    if (!wr_ready[p])
                        port_blocked++;
                end
                if (port_valid[p] && wr_ready[p]) begin
                    writes_accepted++;
                    slot_accepted[port_slot[p]]++;
                    if (slot_accepted[port_slot[p]] == slot_target[port_slot[p]]) begin
                        ready_queue.push_back(int'(port_slot[p]));
                        writing--;
                    end
                end
            end

            // Retire an accepted record
            if (ready_valid && ready_ready) begin
                expect_queue.push_back(ready_queue.pop_front());
                expect_stamp.push_back(core_edge);
                if (measure_latency) begin
                    latency_accept  = core_edge;
                    latency_status  = int'(ready_status);
                    latency_waiting = 1'b1;
                end
            end

            // Check and recycle freed slots
            if (free_valid) begin
                if (free_expect.size() == 0) begin
                    fail($sformatf("free_valid for slot %0d with no sector done", free_slot));
                end else begin
                    if (int'(free_slot) != free_expect[0])
                        fail($sformatf("free_slot %0d, expected %0d", free_slot, free_expect[0]));
                    if (core_edge - free_stamp[0] != FREE_LATENCY)
                        fail($sformatf("free_valid %0d clk_core cycles after the last beat", core_edge - free_stamp[0]));
                    free_list.push_back(free_expect.pop_front());
                    void'(free_stamp.pop_front());
                    freed++;
                end
            end

            // Open new sectors
            if (traffic_on && writing < open_limit && free_list.size() > 0 && opened < sector_budget)
                open_sector();

            // Offer writes at 2 * write_pct percent of a granule a cycle
            // The credit models the buffer in front of the ports, so that a
            // blocked write is made up later, up to WRITE_BURST granules.
            if (job_slot.size() > 0)
                write_credit = (write_credit + 2 * write_pct > 100 * WRITE_BURST) ? 100 * WRITE_BURST : write_credit + 2 * write_pct;
            else
                write_credit = 0;
            for (int p = 0; p < 2; p++) begin
                if (!port_valid[p] || wr_ready[p]) begin
                    if (job_slot.size() > 0 && write_credit >= 100) begin
                        int pick;
                        pick = $urandom_range((job_slot.size() < 4) ? job_slot.size() - 1 : 3);
                        port_valid[p]   <= 1'b1;
                        port_slot[p]    <= 6'(job_slot[pick]);
                        port_granule[p] <= 5'(job_granule[pick]);
                        port_data[p]    <= image[job_slot[pick]][job_granule[pick]];
                        write_credit -= 100;
                        job_slot.delete(pick);
                        job_granule.delete(pick);
                        writes_offered++;
                    end else begin
                        port_valid[p] <= 1'b0;
                    end
                end
            end

            // Offer the next record
            if (!ready_valid || ready_ready) begin
                if (!hold_records && ready_queue.size() > 0 && $urandom_range(99) < ready_pct) begin
                    ready_valid  <= 1'b1;
                    ready_slot   <= 6'(ready_queue[0]);
                    ready_status <= 3'(slot_status[ready_queue[0]]);
                    ready_tag    <= 16'(slot_tag[ready_queue[0]]);
                    ready_lba    <= slot_lba[ready_queue[0]];
                end else begin
                    ready_valid <= 1'b0;
                end
            end
        end
    end

    // Check the DMA link
    logic         last_valid;
    logic         last_ready;
    logic [511:0] last_data;
    logic         last_first;
    logic         last_last;
    logic [15:0]  last_tag;
    logic [63:0]  last_lba;
    logic [2:0]   last_status;

    always @(posedge clk_dma) begin
        if (in_reset_dma && dma_valid)
            fail("dma_valid high after a clk_dma edge in reset");
        in_reset_dma <= !dma_rst_n;

        // Check the hold rule
        if (dma_rst_n && !in_reset_dma && last_valid && !last_ready) begin
            if (!dma_valid || dma_data !== last_data || dma_first !== last_first || dma_last !== last_last ||
                dma_tag !== last_tag || dma_lba !== last_lba || dma_status !== last_status)
                fail("DMA outputs changed while stalled");
        end

        // Check the stall level
        if (dma_rst_n && !in_reset_dma && dma_stall !== (last_valid && !last_ready))
            fail("dma_stall does not follow the link");
        if (dma_valid && !dma_ready)
            stall_cycles++;

        // Check accepted beats
        if (dma_valid && dma_ready && dma_rst_n) begin
            beats_seen++;
            if (latency_waiting) begin
                if (latency_status == 0)
                    latency_verified = int'(core_edge - 4 - latency_accept);
                else
                    latency_error = int'(core_edge - 4 - latency_accept);
                latency_waiting = 1'b0;
            end
            if (expect_queue.size() == 0) begin
                fail("DMA beat with no sector released");
            end else begin
                int s;
                s = expect_queue[0];
                if (dma_tag !== 16'(slot_tag[s]) || dma_lba !== slot_lba[s] || dma_status !== 3'(slot_status[s]))
                    fail($sformatf("slot %0d beat %0d: tag %h lba %h status %0d, expected %h %h %0d", s, expect_beat,
                                   dma_tag, dma_lba, dma_status, 16'(slot_tag[s]), slot_lba[s], slot_status[s]));
                if (slot_status[s] != 0) begin
                    error_beats++;
                    if (dma_first !== 1'b1 || dma_last !== 1'b1 || dma_data !== '0)
                        fail($sformatf("slot %0d: bad error beat", s));
                    expect_beat = 8;
                end else begin
                    if (dma_first !== (expect_beat == 0) || dma_last !== (expect_beat == 7))
                        fail($sformatf("slot %0d beat %0d: first %b last %b", s, expect_beat, dma_first, dma_last));
                    for (int i = 0; i < 4; i++) begin
                        if (dma_data[128*i +: 128] !== image[s][4*expect_beat + i])
                            fail($sformatf("slot %0d beat %0d granule %0d: %h, expected %h", s, expect_beat,
                                           4*expect_beat + i, dma_data[128*i +: 128], image[s][4*expect_beat + i]));
                    end
                    expect_beat++;
                end
                if (expect_beat == 8) begin
                    expect_beat = 0;
                    void'(expect_queue.pop_front());
                    void'(expect_stamp.pop_front());
                    free_expect.push_back(s);
                    free_stamp.push_back(core_edge);
                    released++;
                end
            end
        end

        last_valid  <= dma_valid;
        last_ready  <= dma_ready;
        last_data   <= dma_data;
        last_first  <= dma_first;
        last_last   <= dma_last;
        last_tag    <= dma_tag;
        last_lba    <= dma_lba;
        last_status <= dma_status;

        dma_ready <= ($urandom_range(99) < dma_ready_pct);
    end

    // Apply reset on a clk_dma edge
    task automatic apply_reset(input int dma_cycles);
        @(posedge clk_dma);
        pkt_rst_n <= 1'b0;
        dma_rst_n <= 1'b0;
        repeat (dma_cycles) @(posedge clk_dma);
        pkt_rst_n <= 1'b1;
        dma_rst_n <= 1'b1;
    endtask

    // Wait until every opened sector is released and freed
    task automatic drain(input int limit_dma);
        int waited;
        waited = 0;
        while ((opened < sector_budget || writing != 0 || job_slot.size() != 0 || ready_queue.size() != 0 || expect_queue.size() != 0 ||
                free_expect.size() != 0 || port_valid[0] || port_valid[1] || ready_valid) && waited < limit_dma) begin
            @(posedge clk_dma);
            waited++;
        end
        repeat (8) @(posedge clk_dma);
        if (waited >= limit_dma)
            fail($sformatf("drain timed out: writing %0d jobs %0d ready %0d expected %0d", writing, job_slot.size(),
                           ready_queue.size(), expect_queue.size()));
        if (free_list.size() != NUM_SLOTS)
            fail($sformatf("%0d slots free after drain, expected %0d", free_list.size(), NUM_SLOTS));
    endtask

    // Check the release latency of one sector on an idle path
    task automatic latency_probe(input int status);
        int opened_before;
        hold_records = 1'b1;
        error_pct    = (status == 0) ? 0 : 100;
        write_pct    = 100;
        open_limit   = 1;
        opened_before = opened;
        sector_budget = opened + 1;
        wait (opened == opened_before + 1);
        wait (writing == 0 && job_slot.size() == 0 && !port_valid[0] && !port_valid[1]);
        repeat ($urandom_range(12, 6)) @(posedge clk_pkt);
        measure_latency = 1'b1;
        hold_records    = 1'b0;
        wait (latency_waiting);
        measure_latency = 1'b0;
        wait (!latency_waiting);
        drain(200);
    endtask

    // Measure release capacity with writes sharing the banks
    task automatic workload();
        longint start_edge;
        longint offered_start;
        longint accepted_start;
        longint blocked_start;
        longint cycles_start;
        int     backlog;
        int     released_start;
        real    dma_per_sector;
        real    write_rate;
        real    sector_cycles;

        // Fill most slots while the link is stalled
        error_pct     = 0;
        write_pct     = 100;
        open_limit    = NUM_SLOTS;
        backlog       = NUM_SLOTS - 8;
        sector_budget = backlog;
        dma_ready_pct = 0;
        traffic_on    = 1'b1;
        wait (opened == backlog && writing == 0 && job_slot.size() == 0 && !port_valid[0] && !port_valid[1]);
        repeat (20) @(posedge clk_dma);
        $display("workload: %0d complete sectors wait behind a stalled link", backlog);

        // Release the backlog while new sectors are written
        if (!$value$plusargs("write_pct=%d", write_pct))
            write_pct = 73;
        open_limit     = 8;
        sector_budget  = 100000;
        released_start = released;
        offered_start  = writes_offered;
        accepted_start = writes_accepted;
        blocked_start  = port_blocked;
        cycles_start   = port_cycles;
        @(posedge clk_dma);
        dma_ready_pct = 100;
        start_edge    = core_edge;
        wait (released == released_start + backlog);
        dma_per_sector = real'(core_edge - start_edge) / 4.0 / real'(backlog);
        write_rate     = 2.0 * real'(writes_accepted - accepted_start) / real'(core_edge - start_edge);
        $display("workload: backlog of %0d sectors released at %0.2f clk_dma cycles a sector", backlog, dma_per_sector);
        $display("workload: writes accepted meanwhile %0.2f granules a clk_pkt cycle, ports blocked in %0.1f%% of offers",
                 write_rate, 100.0 * real'(port_blocked - blocked_start) / real'(port_cycles - cycles_start));
        if (dma_per_sector > SECTOR_TARGET)
            fail($sformatf("release takes %0.2f clk_dma cycles a sector, target %0.1f", dma_per_sector, SECTOR_TARGET));
        if (write_rate < 1.30)
            fail($sformatf("writes accepted at %0.2f a clk_pkt cycle during release", write_rate));

        // Run the steady state at 1.5 granules a clk_pkt cycle offered
        write_pct = 75;
        repeat (2000) @(posedge clk_dma);
        released_start = released;
        accepted_start = writes_accepted;
        start_edge     = core_edge;
        repeat (4000) @(posedge clk_dma);
        sector_cycles = real'(core_edge - start_edge) / real'(released - released_start);
        $display("workload: steady state %0.1f clk_core cycles a sector at %0.2f writes a clk_pkt cycle accepted",
                 sector_cycles, 2.0 * real'(writes_accepted - accepted_start) / real'(core_edge - start_edge));
        if (sector_cycles > 44.0)
            fail($sformatf("steady state %0.1f clk_core cycles a sector, target 44", sector_cycles));
        sector_budget = opened;
        drain(4000);
    endtask

    // Run the selected test
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        dma_skew = $test$plusargs("dma_skew");
        $display("release_unit_tb: test %s, NUM_SLOTS %0d%s", test_name, NUM_SLOTS, dma_skew ? ", clk_dma 10 ps late" : "");
        pkt_rst_n     = 1'b0;
        dma_rst_n     = 1'b0;
        dma_ready     = 1'b0;
        ready_valid   = 1'b0;
        port_valid[0] = 1'b0;
        port_valid[1] = 1'b0;
        last_valid    = 1'b0;
        last_ready    = 1'b0;
        clear_model();
        apply_reset(4);

        case (test_name)
            "latency": begin
                traffic_on = 1'b1;
                dma_ready_pct = 100;
                for (int k = 0; k < 6; k++) begin
                    latency_probe((k % 3 == 2) ? 1 : 0);
                    $display("latency: probe %0d verified %0d error %0d clk_core cycles", k, latency_verified, latency_error);
                    if (k % 3 == 2 && latency_error != ERROR_LATENCY)
                        fail($sformatf("error beat latency %0d, expected %0d", latency_error, ERROR_LATENCY));
                    if (k % 3 != 2 && latency_verified != VERIFIED_LATENCY)
                        fail($sformatf("verified latency %0d, expected %0d", latency_verified, VERIFIED_LATENCY));
                end
            end
            "workload": begin
                workload();
            end
            "reset": begin
                traffic_on = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    sector_budget = opened + 60;
                    repeat ($urandom_range(400, 150)) @(posedge clk_dma);
                    $display("reset: cut %0d, %0d sectors released, reset at t=%0t", k, released, $time);
                    flush = 1'b1;
                    apply_reset(4);
                    clear_model();
                    flush = 1'b0;
                end
                sector_budget = opened + 80;
                drain(20000);
            end
            default: begin
                traffic_on = 1'b1;
                for (int phase = 0; phase < 4; phase++) begin
                    dma_ready_pct = (phase == 0) ? 100 : (phase == 1) ? 30 : (phase == 2) ? 70 : 5;
                    write_pct     = (phase == 3) ? 100 : 60 + 10 * phase;
                    sector_budget = opened + 120;
                    drain(40000);
                    $display("random: phase %0d done, %0d sectors released, %0d error beats, %0d stalled clk_dma cycles",
                             phase, released, error_beats, stall_cycles);
                end
            end
        endcase

        $display("release_unit_tb: %0d sectors opened, %0d released, %0d freed, %0d beats, %0d errors",
                 opened, released, freed, beats_seen, errors);
        if (errors == 0 && released > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // Stop a hung run
    initial begin
        wait (core_edge == WATCHDOG_CORE);
        $display("ERROR watchdog expired after %0d clk_core cycles", WATCHDOG_CORE);
        $display("BENCH FAIL");
        $finish;
    end

endmodule

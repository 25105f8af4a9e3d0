// Tweak unit testbench
`timescale 1ps / 1fs

module tweak_unit_tb;

    import aes_model_pkg::*;

    localparam realtime CORE_HALF     = 470.6;
    localparam realtime CORE_PERIOD   = 2 * CORE_HALF;
    localparam int      DONE_LATENCY  = 21;
    localparam int      MAX_LATENCY   = 24;

    // FIPS-197 appendix C.1
    localparam logic [127:0] FIPS_KEY      = 128'h000102030405060708090a0b0c0d0e0f;
    localparam logic [127:0] FIPS_PLAIN    = 128'h00112233445566778899aabbccddeeff;
    localparam logic [127:0] FIPS_CIPHER   = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
    localparam logic [127:0] FIPS_ROUND_10 = 128'h13111d7fe3944a17f307a78b4d2b30c5;

    // IEEE Std 1619, annex B, XTS-AES-128 vector 1
    localparam logic [255:0] IEEE_CIPHER = 256'h917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e;

    logic         clk      = 1'b0;
    logic         pkt_clk  = 1'b0;
    logic         rst_n    = 1'b0;
    logic         job_valid = 1'b0;
    logic         job_kind  = 1'b0;
    logic [127:0] job_key   = '0;
    logic [127:0] job_block = '0;
    logic [7:0]   job_id    = '0;
    logic         job_abort = 1'b0;
    logic         job_ready;
    logic         done_valid;
    logic [7:0]   done_id;
    logic [127:0] done_data;

    typedef struct packed {
        logic         kind;
        logic [127:0] key;
        logic [127:0] block;
        logic [7:0]   id;
        int           abort_after;
    } job_t;

    typedef struct packed {
        logic [127:0] data;
        logic [7:0]   id;
    } result_t;

    job_t    jobs[$];
    result_t expected[$];
    realtime accept_times[$];
    int      errors      = 0;
    int      completed   = 0;
    int      aborted     = 0;
    int      gap_percent = 0;
    int      abort_count = -1;
    int      high_cycles = 0;
    int      worst_latency = 0;
    logic [127:0] last_data;
    logic [127:0] last_result;
    logic [7:0]   last_id;
    logic         last_valid;
    logic         last_ready;
    bit           published = 1'b0;

    xts_tweak dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pkt_clk   (pkt_clk),
        .pkt_rst_n (rst_n),
        .job_valid (job_valid),
        .job_kind  (job_kind),
        .job_key   (job_key),
        .job_block (job_block),
        .job_id    (job_id),
        .job_abort (job_abort),
        .job_ready (job_ready),
        .done_valid(done_valid),
        .done_id   (done_id),
        .done_data (done_data)
    );

    // Clocks, pkt_clk divided from clk as the on-block divider does
    always #(CORE_HALF) clk = ~clk;

    always @(posedge clk) pkt_clk <= ~pkt_clk;

    // Stop a hung run
    initial begin
        #(CORE_PERIOD * 100000);
        $display("tweak: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    function automatic void fail(input string message);
        errors++;
        $display("tweak: ERROR %s", message);
    endfunction

    function automatic void send(input logic kind, input logic [127:0] key, input logic [127:0] block,
                                 input int abort_after);
        jobs.push_back('{kind, key, block, 8'($urandom), abort_after});
    endfunction

    // Request jobs in clk_pkt, as the slot manager does
    always @(posedge pkt_clk) begin
        result_t r;
        if (!rst_n) begin
            job_valid   <= 1'b0;
            job_abort   <= 1'b0;
            abort_count = -1;
        end else begin
            job_abort <= (abort_count == 0);
            if (abort_count >= 0)
                abort_count--;
            if (job_valid && job_ready) begin
                if (jobs[0].abort_after >= 0) begin
                    abort_count = jobs[0].abort_after;
                    job_abort <= (abort_count == 0);
                    abort_count--;
                    aborted++;
                end else begin
                    r.data     = jobs[0].kind ? round_key(jobs[0].key, 10) : encrypt(jobs[0].key, jobs[0].block);
                    r.id       = jobs[0].id;
                    expected.push_back(r);
                    accept_times.push_back($realtime);
                end
                void'(jobs.pop_front());
            end
            if ((jobs.size() > 0) && ((job_valid && !job_ready) || ($urandom_range(99) >= gap_percent))) begin
                job_valid <= 1'b1;
                job_kind  <= jobs[0].kind;
                job_key   <= jobs[0].key;
                job_block <= jobs[0].block;
                job_id    <= jobs[0].id;
            end else begin
                job_valid <= 1'b0;
                job_key   <= {4{$urandom}};
            end
        end
    end

    // Take results in clk_pkt, as the slot manager does
    always @(posedge pkt_clk) begin
        result_t r;
        int      latency;
        if (rst_n && done_valid) begin
            if (expected.size() == 0) begin
                fail($sformatf("unexpected result, id %h", done_id));
            end else begin
                r = expected.pop_front();
                latency = int'(($realtime - CORE_PERIOD - accept_times.pop_front()) / CORE_PERIOD);
                if (latency > worst_latency)
                    worst_latency = latency;
                if (latency > MAX_LATENCY)
                    fail($sformatf("result after %0d clk cycles", latency));
                if ((done_id != r.id) || (done_data != r.data))
                    fail($sformatf("result %h id %h, expected %h id %h", done_data, done_id, r.data, r.id));
                last_result = done_data;
                completed++;
            end
        end
    end

    // Check the clk timing of the handshake outputs
    always @(negedge clk) begin
        if (rst_n) begin
            if (published && (done_valid != last_valid || job_ready != last_ready || done_data != last_data)
                && pkt_clk)
                fail("handshake output changed on a pkt_clk edge");
            if (done_valid)
                high_cycles++;
            if (!done_valid && last_valid && (high_cycles != 2))
                fail($sformatf("done_valid high for %0d clk cycles", high_cycles));
            if (!done_valid)
                high_cycles = 0;
            if (!done_valid && published && (done_data != last_data || done_id != last_id))
                fail("result changed between completions");
            published = 1'b1;
        end else begin
            published   = 1'b0;
            high_cycles = 0;
        end
        last_valid = done_valid;
        last_ready = job_ready;
        last_data  = done_data;
        last_id    = done_id;
    end

    task automatic apply_reset();
        @(posedge pkt_clk);
        rst_n <= 1'b0;
        repeat (20) @(posedge clk);
        @(posedge pkt_clk);
        jobs.delete();
        expected.delete();
        accept_times.delete();
        rst_n <= 1'b1;
        repeat (4) @(posedge pkt_clk);
    endtask

    task automatic drain(input string name);
        int cycles;
        cycles = 0;
        while (((jobs.size() > 0) || (expected.size() > 0)) && (cycles < 50000)) begin
            @(posedge clk);
            cycles++;
        end
        if (cycles >= 50000)
            fail($sformatf("%s did not drain", name));
        repeat (60) @(posedge clk);
        $display("tweak: %s done, %0d results, %0d aborted, %0d errors", name, completed, aborted, errors);
    endtask

    initial begin
        logic [127:0] t0;

        apply_reset();

        // Encrypt and expand the FIPS-197 C.1 key
        $display("tweak: FIPS-197 C.1");
        send(1'b0, typed(FIPS_KEY), typed(FIPS_PLAIN), -1);
        drain("FIPS-197 C.1 cipher");
        if (last_result != typed(FIPS_CIPHER))
            fail("FIPS-197 C.1 ciphertext");
        $display("tweak: result latency %0d clk cycles", worst_latency);
        if (worst_latency != DONE_LATENCY)
            fail($sformatf("latency %0d, expected %0d", worst_latency, DONE_LATENCY));
        send(1'b1, typed(FIPS_KEY), {4{$urandom}}, -1);
        drain("FIPS-197 C.1 round key");
        if (last_result != typed(FIPS_ROUND_10))
            fail("FIPS-197 C.1 round-10 key");

        // Form the initial tweak of IEEE Std 1619 vector 1 and decrypt with it
        $display("tweak: IEEE Std 1619 vector 1");
        send(1'b0, 128'h0, 128'h0, -1);
        drain("IEEE Std 1619 vector 1");
        t0 = last_result;
        if (xts_decrypt(128'h0, t0, 0, typed(IEEE_CIPHER[255:128])) != 128'h0
            || xts_decrypt(128'h0, t0, 1, typed(IEEE_CIPHER[127:0])) != 128'h0)
            fail("IEEE Std 1619 vector 1 with the unit's initial tweak");

        // Run random jobs back to back and with gaps
        $display("tweak: random jobs");
        for (int k = 0; k < 60; k++)
            send(1'($urandom), {4{$urandom}}, {4{$urandom}}, -1);
        drain("back to back");
        gap_percent = 60;
        for (int k = 0; k < 60; k++)
            send(1'($urandom), {4{$urandom}}, {4{$urandom}}, -1);
        drain("with gaps");
        gap_percent = 0;

        // Abort jobs at every point of their run
        $display("tweak: aborts");
        for (int k = 0; k < 40; k++) begin
            send(1'($urandom), {4{$urandom}}, {4{$urandom}}, k % 10);
            send(1'($urandom), {4{$urandom}}, {4{$urandom}}, -1);
        end
        drain("aborts");

        // Reset in mid-job, then run again
        $display("tweak: reset in mid-job");
        send(1'b0, {4{$urandom}}, {4{$urandom}}, -1);
        repeat (24) @(posedge clk);
        apply_reset();
        repeat (60) @(posedge clk);
        for (int k = 0; k < 10; k++)
            send(1'($urandom), {4{$urandom}}, {4{$urandom}}, -1);
        drain("after reset");

        $display("tweak: %0d results checked, %0d jobs aborted, worst latency %0d, %0d errors",
                 completed, aborted, worst_latency, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule

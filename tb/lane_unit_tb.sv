// Lane unit testbench
`timescale 1ps / 1fs

module lane_unit_tb;

    import aes_model_pkg::*;

    localparam realtime CORE_HALF    = 470.6;
    localparam realtime CORE_PERIOD  = 2 * CORE_HALF;
    localparam int      LANE_LATENCY = 25;
    localparam int      SECTOR_SLOT  = 6'd63;
    localparam int      STALL_CYCLES  = 80;
    localparam int      FREE_CYCLES   = 20;
    localparam int      FREE_GRANULES = 2 + FREE_CYCLES / 10;

    // FIPS-197 appendix C.1
    localparam logic [127:0] FIPS_KEY      = 128'h000102030405060708090a0b0c0d0e0f;
    localparam logic [127:0] FIPS_PLAIN    = 128'h00112233445566778899aabbccddeeff;
    localparam logic [127:0] FIPS_CIPHER   = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
    localparam logic [127:0] FIPS_ROUND_10 = 128'h13111d7fe3944a17f307a78b4d2b30c5;

    // IEEE Std 1619, annex B, XTS-AES-128 vector 1
    localparam logic [255:0] IEEE_CIPHER = 256'h917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e;

    logic         clk_core = 1'b0;
    logic         clk_pkt  = 1'b0;
    logic         rst_n    = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_first = 1'b0;
    logic [127:0] in_data  = '0;
    logic [5:0]   in_slot  = '0;
    logic [1:0]   in_gen   = '0;
    logic [4:0]   in_granule = '0;
    logic         in_ready;
    logic         out_valid;
    logic [127:0] out_data;
    logic [15:0]  out_crc;
    logic [5:0]   out_slot;
    logic [1:0]   out_gen;
    logic [4:0]   out_granule;
    logic         out_ready = 1'b1;
    logic [1:0]   scan_out;

    typedef struct packed {
        logic [127:0] data;
        logic         first;
        logic         last;
        logic [5:0]   slot;
        logic [1:0]   gen;
        logic [4:0]   granule;
    } beat_t;

    typedef struct packed {
        logic [127:0] plain;
        logic [15:0]  crc;
        logic [5:0]   slot;
        logic [1:0]   gen;
        logic [4:0]   granule;
    } result_t;

    typedef struct packed {
        logic [127:0] key;
        logic [127:0] t0;
        int           j;
        logic [127:0] cipher;
        logic [5:0]   slot;
        logic [1:0]   gen;
    } request_t;

    request_t requests[$];
    beat_t    beats[$];
    result_t expected[$];
    int      errors        = 0;
    int      received      = 0;
    int      gap_percent   = 0;
    int      stall_percent = 0;
    realtime last_accept_time;
    realtime first_out_time;
    realtime out_times[$];
    logic [15:0] sector_crc;
    bit      hold_check = 1'b0;
    logic [127:0] held_data;
    logic [15:0]  held_crc;
    logic [12:0]  held_tag;

    xts_lane dut (
        .clk_core   (clk_core),
        .clk_pkt    (clk_pkt),
        .rst_core_n (rst_n),
        .rst_pkt_n  (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (2'b00),
        .scan_out   (scan_out),
        .in_valid   (in_valid),
        .in_first   (in_first),
        .in_data    (in_data),
        .in_slot    (in_slot),
        .in_gen     (in_gen),
        .in_granule (in_granule),
        .in_ready   (in_ready),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .out_crc    (out_crc),
        .out_slot   (out_slot),
        .out_gen    (out_gen),
        .out_granule(out_granule),
        .out_ready  (out_ready)
    );

    // Clocks, clk_pkt divided from clk_core as the on-block divider does
    always #(CORE_HALF) clk_core = ~clk_core;

    always @(posedge clk_core) clk_pkt <= ~clk_pkt;

    // Stop a hung run
    initial begin
        #(CORE_PERIOD * 200000);
        $display("lane: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    function automatic void fail(input string message);
        errors++;
        $display("lane: ERROR %s", message);
    endfunction

    function automatic void send(input logic [127:0] key, input logic [127:0] t0, input int j,
                                 input logic [127:0] cipher, input logic [5:0] slot, input logic [1:0] gen);
        requests.push_back('{key, t0, j, cipher, slot, gen});
    endfunction

    // Turn each request into three beats and its expected result
    function automatic void expand_requests();
        request_t q;
        result_t  r;
        while (requests.size() > 0) begin
            q = requests.pop_front();
            beats.push_back('{q.cipher, 1'b1, 1'b0, q.slot, q.gen, 5'(q.j)});
            beats.push_back('{q.t0, 1'b0, 1'b0, 6'($urandom), 2'($urandom), 5'($urandom)});
            beats.push_back('{round_key(q.key, 10), 1'b0, 1'b1, 6'($urandom), 2'($urandom), 5'($urandom)});
            r.plain   = xts_decrypt(q.key, q.t0, q.j, q.cipher);
            r.crc     = crc_term(r.plain, q.j);
            r.slot    = q.slot;
            r.gen     = q.gen;
            r.granule = 5'(q.j);
            expected.push_back(r);
        end
    endfunction

    // Drive the input port in clk_pkt
    always @(posedge clk_pkt) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            expand_requests();
            if (in_valid && in_ready) begin
                if (beats[0].last)
                    last_accept_time = $realtime;
                void'(beats.pop_front());
            end
            if ((beats.size() > 0) && ((in_valid && !in_ready) || ($urandom_range(99) >= gap_percent))) begin
                in_valid   <= 1'b1;
                in_first   <= beats[0].first;
                in_data    <= beats[0].data;
                in_slot    <= beats[0].slot;
                in_gen     <= beats[0].gen;
                in_granule <= beats[0].granule;
            end else begin
                in_valid   <= 1'b0;
                in_first   <= 1'($urandom);
                in_data    <= {4{$urandom}};
                in_slot    <= 6'($urandom);
                in_gen     <= 2'($urandom);
                in_granule <= 5'($urandom);
            end
        end
    end

    // Check the output port in clk_core
    always @(posedge clk_core) begin
        result_t r;
        if (rst_n && out_valid) begin
            if (hold_check && ((out_data != held_data) || (out_crc != held_crc)
                               || ({out_slot, out_gen, out_granule} != held_tag)))
                fail("output changed while out_ready was low");
            held_data = out_data;
            held_crc  = out_crc;
            held_tag  = {out_slot, out_gen, out_granule};
            hold_check = !out_ready;
        end else begin
            hold_check = 1'b0;
        end
        if (rst_n && out_valid && out_ready) begin
            received++;
            out_times.push_back($realtime);
            if (expected.size() == 0) begin
                fail("unexpected output");
            end else begin
                r = expected.pop_front();
                if (out_data != r.plain)
                    fail($sformatf("granule %0d data %h, expected %h", out_granule, out_data, r.plain));
                if (out_crc != r.crc)
                    fail($sformatf("granule %0d crc %h, expected %h", out_granule, out_crc, r.crc));
                if ({out_slot, out_gen, out_granule} != {r.slot, r.gen, r.granule})
                    fail($sformatf("tag %h/%h/%h, expected %h/%h/%h", out_slot, out_gen, out_granule,
                                   r.slot, r.gen, r.granule));
                if (out_slot == SECTOR_SLOT)
                    sector_crc ^= out_crc;
            end
        end
        out_ready <= ($urandom_range(99) >= stall_percent);
    end

    // Catch the first output after an idle period
    always @(negedge clk_core) begin
        if (rst_n && out_valid && (first_out_time == 0.0))
            first_out_time = $realtime - CORE_HALF;
    end

    task automatic apply_reset();
        @(posedge clk_pkt);
        rst_n <= 1'b0;
        repeat (20) @(posedge clk_core);
        @(posedge clk_pkt);
        requests.delete();
        beats.delete();
        expected.delete();
        rst_n <= 1'b1;
        repeat (4) @(posedge clk_pkt);
    endtask

    // Pulse reset over one clk_core edge that is also a clk_pkt edge
    // Drive it on falling edges, so that flops behind the clock gates see it on that edge.
    task automatic pulse_reset();
        @(posedge clk_pkt);
        repeat (2) @(negedge clk_core);
        rst_n = 1'b0;
        @(negedge clk_core);
        requests.delete();
        beats.delete();
        expected.delete();
        rst_n = 1'b1;
    endtask

    // Fill both output registers and the round loop while out_ready is low
    task automatic hold_output();
        stall_percent = 100;
        for (int g = 0; g < 6; g++)
            send({4{$urandom}}, {4{$urandom}}, $urandom_range(31), {4{$urandom}}, 6'($urandom_range(62)), 2'($urandom));
        repeat (120) @(posedge clk_core);
        if (!out_valid)
            fail("no output held before the reset");
    endtask

    // Check that nothing comes out of a reset lane, then run it again
    task automatic check_after_reset(input string name);
        int earlier;
        if (out_valid)
            fail($sformatf("out_valid high after %s", name));
        stall_percent = 0;
        earlier = received;
        repeat (40) @(posedge clk_core);
        if (out_valid || (received != earlier))
            fail($sformatf("stale granule after %s", name));
        for (int g = 0; g < 8; g++)
            send({4{$urandom}}, {4{$urandom}}, $urandom_range(31), {4{$urandom}}, 6'($urandom_range(62)), 2'($urandom));
        drain(name);
    endtask

    task automatic drain(input string name);
        int cycles;
        cycles = 0;
        while (((requests.size() > 0) || (beats.size() > 0) || (expected.size() > 0)) && (cycles < 100000)) begin
            @(posedge clk_core);
            cycles++;
        end
        if (cycles >= 100000)
            fail($sformatf("%s did not drain, %0d results missing", name, expected.size()));
        repeat (4) @(posedge clk_core);
        $display("lane: %s done, %0d granules so far, %0d errors", name, received, errors);
    endtask

    initial begin
        logic [127:0] key;
        logic [127:0] t0;
        logic [127:0] plain;
        logic [7:0]   sector_bytes [512];
        logic [15:0]  reference_crc;
        int           order [32];
        int           latency;
        realtime      span;
        realtime      release_time;
        string        CHECK_TEXT = "123456789";

        // Check the model against the standards
        $display("lane: checking the reference model");
        if (sbox(8'h53) != 8'hed || inv_sbox(8'hed) != 8'h53)
            fail("model S-box");
        if (encrypt(typed(FIPS_KEY), typed(FIPS_PLAIN)) != typed(FIPS_CIPHER))
            fail("model cipher against FIPS-197 C.1");
        if (decrypt(typed(FIPS_KEY), typed(FIPS_CIPHER)) != typed(FIPS_PLAIN))
            fail("model inverse cipher against FIPS-197 C.1");
        if (round_key(typed(FIPS_KEY), 10) != typed(FIPS_ROUND_10))
            fail("model key expansion against FIPS-197 C.1");
        reference_crc = 16'h0000;
        foreach (CHECK_TEXT[i])
            reference_crc = crc_byte(reference_crc, CHECK_TEXT[i]);
        if (reference_crc != 16'hd0db)
            fail($sformatf("model CRC of 123456789 is %h", reference_crc));
        if (xts_decrypt(128'h0, encrypt(128'h0, 128'h0), 0, typed(IEEE_CIPHER[255:128])) != 128'h0
            || xts_decrypt(128'h0, encrypt(128'h0, 128'h0), 1, typed(IEEE_CIPHER[127:0])) != 128'h0)
            fail("model XTS against IEEE Std 1619 vector 1");

        apply_reset();

        // Measure latency on an idle lane with the FIPS-197 block
        $display("lane: FIPS-197 C.1 block and idle latency");
        first_out_time = 0.0;
        send(typed(FIPS_KEY), 128'h0, 0, typed(FIPS_CIPHER), 6'd1, 2'd1);
        drain("FIPS-197 C.1");
        latency = int'((first_out_time - last_accept_time) / CORE_PERIOD);
        $display("lane: latency %0d clk_core cycles from the third beat to out_valid", latency);
        if (latency != LANE_LATENCY)
            fail($sformatf("latency %0d, expected %0d", latency, LANE_LATENCY));

        // Decrypt IEEE Std 1619 vector 1
        $display("lane: IEEE Std 1619 vector 1");
        t0 = encrypt(128'h0, 128'h0);
        send(128'h0, t0, 0, typed(IEEE_CIPHER[255:128]), 6'd2, 2'd0);
        send(128'h0, t0, 1, typed(IEEE_CIPHER[127:0]), 6'd2, 2'd0);
        drain("IEEE Std 1619 vector 1");

        // Check the CRC function: leading zeros leave the check value of 123456789
        $display("lane: CRC check value");
        key   = {4{$urandom}};
        t0    = {4{$urandom}};
        plain = typed({56'h0, "123456789"});
        send(key, t0, 31, xts_encrypt(key, t0, 31, plain), 6'd3, 2'd3);
        drain("CRC check value");
        if (out_crc != 16'hd0db)
            fail($sformatf("CRC of 123456789 is %h", out_crc));

        // Decrypt a whole sector in shuffled order and add up its CRC terms
        $display("lane: sector CRC");
        key = {4{$urandom}};
        t0  = {4{$urandom}};
        foreach (sector_bytes[i])
            sector_bytes[i] = 8'($urandom);
        foreach (order[i])
            order[i] = i;
        order.shuffle();
        sector_crc = 16'h0000;
        foreach (order[k]) begin
            for (int i = 0; i < 16; i++)
                plain[8*i +: 8] = sector_bytes[16*order[k] + i];
            send(key, t0, order[k], xts_encrypt(key, t0, order[k], plain), SECTOR_SLOT, 2'd2);
        end
        drain("sector CRC");
        reference_crc = 16'h0000;
        foreach (sector_bytes[i])
            reference_crc = crc_byte(reference_crc, sector_bytes[i]);
        if (sector_crc != reference_crc)
            fail($sformatf("sector CRC %h, expected %h", sector_crc, reference_crc));

        // Measure throughput at full input rate
        $display("lane: sustained rate");
        out_times.delete();
        for (int g = 0; g < 40; g++)
            send({4{$urandom}}, {4{$urandom}}, $urandom_range(31), {4{$urandom}}, 6'($urandom_range(62)), 2'($urandom));
        drain("sustained rate");
        span = out_times[39] - out_times[9];
        $display("lane: %.1f clk_core cycles per granule", span / CORE_PERIOD / 30.0);
        if (span / CORE_PERIOD > 30.0 * 10.0 + 2.0)
            fail("lane slower than two granules per 20 clk_core cycles");

        // Run random traffic with input gaps and output stalls
        $display("lane: random traffic with gaps and stalls");
        gap_percent   = 40;
        stall_percent = 50;
        for (int g = 0; g < 300; g++)
            send({4{$urandom}}, {4{$urandom}}, $urandom_range(31), {4{$urandom}}, 6'($urandom_range(62)), 2'($urandom));
        drain("random traffic");
        stall_percent = 90;
        for (int g = 0; g < 40; g++)
            send({4{$urandom}}, {4{$urandom}}, $urandom_range(31), {4{$urandom}}, 6'($urandom_range(62)), 2'($urandom));
        drain("heavy stalls");
        gap_percent   = 0;
        stall_percent = 0;

        // Reset in mid-traffic, then run again
        $display("lane: reset in mid-traffic");
        for (int g = 0; g < 10; g++)
            send({4{$urandom}}, {4{$urandom}}, $urandom_range(31), {4{$urandom}}, 6'($urandom_range(62)), 2'($urandom));
        repeat (37) @(posedge clk_core);
        apply_reset();
        repeat (60) @(posedge clk_core);
        if (out_valid)
            fail("out_valid after reset");
        for (int g = 0; g < 20; g++)
            send({4{$urandom}}, {4{$urandom}}, $urandom_range(31), {4{$urandom}}, 6'($urandom_range(62)), 2'($urandom));
        drain("after reset");

        // Reset while an output waits for out_ready
        $display("lane: reset with an output held");
        hold_output();
        apply_reset();
        check_after_reset("reset with an output held");

        // Pulse reset for one cycle with an output held
        // Only a pulse this short shows a lost hold_valid reset, because from the second reset cycle
        // the output register empties the hold register.
        $display("lane: one-cycle reset with an output held");
        hold_output();
        pulse_reset();
        repeat (2) @(posedge clk_core);
        check_after_reset("one-cycle reset with an output held");

        // Release the output after long stalls
        // Expect the two registered granules plus two per 20 cycles in each release. The round loop
        // runs on until a finished granule meets two full registers, so the fourth comes by cycle 10.
        $display("lane: output released after stalls of %0d cycles", STALL_CYCLES);
        for (int g = 0; g < 40; g++)
            send({4{$urandom}}, {4{$urandom}}, $urandom_range(31), {4{$urandom}}, 6'($urandom_range(62)), 2'($urandom));
        for (int release_index = 0; release_index < 5; release_index++) begin
            int start;
            int delivered;
            stall_percent = 100;
            repeat (STALL_CYCLES) @(posedge clk_core);
            @(negedge clk_core);
            stall_percent = 0;
            @(posedge clk_core);
            @(negedge clk_core);
            start = received;
            out_times.delete();
            release_time = $realtime + CORE_HALF;
            repeat (FREE_CYCLES) @(posedge clk_core);
            @(negedge clk_core);
            delivered = received - start;
            $display("lane: %0d granules in the first %0d cycles of release %0d, the last in cycle %0d",
                     delivered, FREE_CYCLES, release_index,
                     (delivered > 0) ? int'((out_times[delivered - 1] - release_time) / CORE_PERIOD) : -1);
            if (delivered < FREE_GRANULES)
                fail($sformatf("%0d granules in %0d cycles after a stall, expected at least %0d",
                               delivered, FREE_CYCLES, FREE_GRANULES));
        end
        stall_percent = 0;
        drain("output release");

        $display("lane: %0d granules checked, %0d errors", received, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule

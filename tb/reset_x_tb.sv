// Unknown state after reset
`timescale 1ps / 100fs

module reset_x_tb;

    import aes_model_pkg::*;

    localparam realtime HALF         = 470.6;
    localparam realtime MARGIN       = 10.0;
    localparam int      RESET_CYCLES = 16;
    localparam int      CYCLE_LIMIT  = 1500;
    localparam int      TAIL_CYCLES  = 64;
    localparam int      BEATS        = 18;
    localparam int      KEY_INDEX    = 5;
    localparam logic [127:0] KEY1    = 128'h0f1e2d3c4b5a69788796a5b4c3d2e1f0;
    localparam logic [127:0] KEY2    = 128'h00112233445566778899aabbccddeeff;
    localparam logic [63:0]  LBA     = 64'h0000_0000_0012_3456;
    localparam logic [15:0]  TAG     = 16'h00a5;
    localparam logic [7:0]   CMD     = 8'h03;

    logic         clk_core      = 1'b0;
    logic         div_sync      = 1'b0;
    logic         rst_n         = 1'b0;
    logic [19:0]  scan_in       = '0;
    wire  [19:0]  scan_out;
    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;
    logic [255:0] s_axis_tdata  = '0;
    logic [31:0]  s_axis_tkeep  = '0;
    logic         s_axis_tlast  = 1'b0;
    logic [105:0] s_axis_tuser  = '0;
    wire          dma_valid;
    logic         dma_ready     = 1'b1;
    wire  [511:0] dma_data;
    wire          dma_first;
    wire          dma_last;
    wire  [15:0]  dma_tag;
    wire  [63:0]  dma_lba;
    wire  [2:0]   dma_status;

    xts_top dut (
        .clk_core      (clk_core),
        .div_sync      (div_sync),
        .rst_core_n    (rst_n),
        .rst_pkt_n     (rst_n),
        .rst_dma_n     (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .dma_valid     (dma_valid),
        .dma_ready     (dma_ready),
        .dma_data      (dma_data),
        .dma_first     (dma_first),
        .dma_last      (dma_last),
        .dma_tag       (dma_tag),
        .dma_lba       (dma_lba),
        .dma_status    (dma_status)
    );

    logic [127:0] plain      [32];
    logic [255:0] beat_data  [BEATS];
    logic [31:0]  beat_keep  [BEATS];
    logic         beat_last  [BEATS];
    logic [105:0] beat_user  [BEATS];
    logic [127:0] tweak;
    logic [15:0]  guard;
    logic [511:0] expected_data;
    localparam int SIGNALS = 9;
    string        signal_name   [SIGNALS] = '{"s_axis_tready", "dma_valid", "dma_first", "dma_last", "dma_status",
                                              "scan_out", "dma_tag", "dma_lba", "dma_data"};
    int           unknown_count [SIGNALS];
    int           unknown_first [SIGNALS];
    int           unknown_last  [SIGNALS];
    int           next_beat;
    int           dma_beats;
    int           dma_edges;
    int           unknown_edges;
    int           checked_edges;
    int           errors;
    int           done_cycle;

    function automatic logic [105:0] descriptor(logic [1:0] kind);
        return {CMD, TAG, LBA, 9'd0, 6'(KEY_INDEX), kind, 1'b1};
    endfunction

    function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] value);
        crc = crc ^ {value, 8'h00};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h8bb7 : {crc[14:0], 1'b0};
        return crc;
    endfunction

    // Report an unknown control output, and data that is unknown while dma_valid is high
    task automatic check_outputs(int cycle);
        logic [SIGNALS-1:0] unknown;
        unknown[0] = $isunknown(s_axis_tready);
        unknown[1] = $isunknown(dma_valid);
        unknown[2] = $isunknown(dma_first);
        unknown[3] = $isunknown(dma_last);
        unknown[4] = $isunknown(dma_status);
        unknown[5] = $isunknown(scan_out);
        unknown[6] = dma_valid === 1'b1 && $isunknown(dma_tag);
        unknown[7] = dma_valid === 1'b1 && $isunknown(dma_lba);
        unknown[8] = dma_valid === 1'b1 && $isunknown(dma_data);
        note_unknown(unknown, cycle);
    endtask

    // Count unknown outputs by signal, printing the first edges in full
    task automatic note_unknown(logic [SIGNALS-1:0] unknown, int cycle);
        string found;
        found = "";
        for (int index = 0; index < SIGNALS; index++) begin
            if (unknown[index]) begin
                found = {found, " ", signal_name[index]};
                if (unknown_count[index] == 0)
                    unknown_first[index] = cycle;
                unknown_last[index] = cycle;
                unknown_count[index]++;
            end
        end
        checked_edges++;
        if (found != "") begin
            unknown_edges++;
            if (unknown_edges <= 5)
                $display("reset_x: X or Z at clk_core edge %0d:%s", cycle, found);
        end
    endtask

    task automatic summarize();
        for (int index = 0; index < SIGNALS; index++)
            if (unknown_count[index] != 0)
                $display("reset_x: %s is X or Z at %0d edges, first %0d, last %0d", signal_name[index],
                         unknown_count[index], unknown_first[index], unknown_last[index]);
        $display("reset_x: %0d clk_core edges checked after release, %0d with an unknown output",
                 checked_edges, unknown_edges);
    endtask

    initial begin
        // Build the key load, one sector of data and its PI
        for (int granule = 0; granule < 32; granule++)
            for (int index = 0; index < 16; index++)
                plain[granule][8*index +: 8] = 8'(granule * 37 + index * 11 + 5);
        guard = 16'h0000;
        for (int granule = 0; granule < 32; granule++)
            for (int index = 0; index < 16; index++)
                guard = crc_byte(guard, plain[granule][8*index +: 8]);
        tweak = encrypt(KEY2, {64'd0, LBA});
        beat_data[0] = {KEY2, KEY1};
        beat_keep[0] = '1;
        beat_last[0] = 1'b1;
        beat_user[0] = descriptor(2'd2);
        for (int beat = 0; beat < 16; beat++) begin
            beat_data[1 + beat] = {xts_encrypt(KEY1, tweak, 2 * beat + 1, plain[2 * beat + 1]),
                                   xts_encrypt(KEY1, tweak, 2 * beat, plain[2 * beat])};
            beat_keep[1 + beat] = '1;
            beat_last[1 + beat] = (beat == 15);
            beat_user[1 + beat] = descriptor(2'd0);
        end
        beat_data[17] = {240'd0, guard[7:0], guard[15:8]};
        beat_keep[17] = 32'h0000_00ff;
        beat_last[17] = 1'b1;
        beat_user[17] = descriptor(2'd1);
        $display("reset_x: top, resets low for %0d clk_core cycles, guard %h", RESET_CYCLES, guard);

        for (int index = 0; index < SIGNALS; index++)
            unknown_count[index] = 0;
        next_beat     = 0;
        dma_beats     = 0;
        dma_edges     = 0;
        unknown_edges = 0;
        checked_edges = 0;
        errors        = 0;
        done_cycle    = -1;

        // Drive cycle k, then sample just before edge k. With div_sync at edge 0, clk_pkt rises on odd edges.
        for (int cycle = 0; cycle < CYCLE_LIMIT; cycle++) begin
            div_sync = (cycle == 0);
            rst_n    = (cycle >= RESET_CYCLES);
            if (cycle >= RESET_CYCLES && next_beat < BEATS) begin
                s_axis_tvalid = 1'b1;
                s_axis_tdata  = beat_data[next_beat];
                s_axis_tkeep  = beat_keep[next_beat];
                s_axis_tlast  = beat_last[next_beat];
                s_axis_tuser  = beat_user[next_beat];
            end else begin
                s_axis_tvalid = 1'b0;
            end

            // Stall the DMA link at every third clk_dma edge
            if (cycle % 4 == 0)
                dma_ready = (dma_edges % 3 != 1);
            #(HALF - MARGIN);

            if (cycle >= RESET_CYCLES)
                check_outputs(cycle);

            // Take the handshakes of this edge
            if (cycle % 2 == 1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
                $display("reset_x: beat %0d accepted at clk_core edge %0d", next_beat, cycle);
                next_beat++;
            end
            if (cycle % 4 == 1) begin
                dma_edges++;
                if (dma_valid === 1'b1 && dma_ready) begin
                    expected_data = {plain[4 * dma_beats + 3], plain[4 * dma_beats + 2],
                                     plain[4 * dma_beats + 1], plain[4 * dma_beats]};
                    if (dma_beats >= 8 || dma_status !== 3'd0 || dma_tag !== TAG || dma_lba !== LBA ||
                        dma_first !== (dma_beats == 0) || dma_last !== (dma_beats == 7) ||
                        dma_data !== expected_data) begin
                        errors++;
                        $display("reset_x: FAIL DMA beat %0d: status %0d first %b last %b tag %h lba %h",
                                 dma_beats, dma_status, dma_first, dma_last, dma_tag, dma_lba);
                    end
                    $display("reset_x: DMA beat %0d at clk_core edge %0d", dma_beats, cycle);
                    dma_beats++;
                    if (dma_beats == 8)
                        done_cycle = cycle;
                end
            end

            #MARGIN clk_core = 1'b1;
            #HALF clk_core = 1'b0;
            if (cycle % 100 == 0)
                $display("reset_x: cycle %0d, %0d beats in, %0d DMA beats out", cycle, next_beat, dma_beats);
            if (done_cycle >= 0 && cycle >= done_cycle + TAIL_CYCLES)
                break;
        end

        // Judge the run
        if (dma_beats != 8) begin
            errors++;
            $display("reset_x: FAIL traffic incomplete, %0d of %0d beats in and %0d of 8 DMA beats out by cycle %0d",
                     next_beat, BEATS, dma_beats, CYCLE_LIMIT);
        end
        summarize();
        if (errors == 0 && unknown_edges == 0)
            $display("reset_x: top PASS");
        else
            $display("reset_x: top FAIL");
        $finish;
    end

endmodule

module reset_x_lane_tb;

    import aes_model_pkg::*;

    localparam realtime HALF         = 470.6;
    localparam realtime MARGIN       = 10.0;
    localparam int      RESET_CYCLES = 16;
    localparam int      CYCLE_LIMIT  = 600;
    localparam int      TAIL_CYCLES  = 128;
    localparam int      GRANULES     = 4;
    localparam logic [127:0] KEY1    = 128'h0f1e2d3c4b5a69788796a5b4c3d2e1f0;
    localparam logic [127:0] TWEAK   = 128'h3c6a9e1f5d7b2c4e8a0f1e2d3c4b5a69;
    localparam logic [5:0]   SLOT    = 6'd3;
    localparam logic [1:0]   GEN     = 2'd1;

    logic         clk_core    = 1'b0;
    logic         clk_pkt     = 1'b0;
    logic         rst_n       = 1'b0;
    logic         in_valid    = 1'b0;
    logic         in_first    = 1'b0;
    logic [127:0] in_data     = '0;
    logic [5:0]   in_slot     = '0;
    logic [1:0]   in_gen      = '0;
    logic [4:0]   in_granule  = '0;
    wire          in_ready;
    wire          out_valid;
    wire  [127:0] out_data;
    wire  [15:0]  out_crc;
    wire  [5:0]   out_slot;
    wire  [1:0]   out_gen;
    wire  [4:0]   out_granule;
    logic         out_ready   = 1'b1;
    wire  [1:0]   scan_out;

    xts_lane dut (
        .clk_core    (clk_core),
        .clk_pkt     (clk_pkt),
        .rst_core_n  (rst_n),
        .rst_pkt_n   (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (2'b00),
        .scan_out    (scan_out),
        .in_valid    (in_valid),
        .in_first    (in_first),
        .in_data     (in_data),
        .in_slot     (in_slot),
        .in_gen      (in_gen),
        .in_granule  (in_granule),
        .in_ready    (in_ready),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_crc     (out_crc),
        .out_slot    (out_slot),
        .out_gen     (out_gen),
        .out_granule (out_granule),
        .out_ready   (out_ready)
    );

    int           granule_index [GRANULES] = '{0, 5, 17, 31};
    logic [127:0] plain         [GRANULES];
    logic [127:0] cipher        [GRANULES];
    logic [15:0]  weighted      [GRANULES];
    bit           retired       [GRANULES];
    localparam int SIGNALS = 8;
    string        signal_name   [SIGNALS] = '{"in_ready", "out_valid", "out_slot", "out_gen", "out_granule",
                                              "scan_out", "out_data", "out_crc"};
    int           unknown_count [SIGNALS];
    int           unknown_first [SIGNALS];
    int           unknown_last  [SIGNALS];
    int           next_beat;
    int           retirements;
    int           unknown_edges;
    int           checked_edges;
    int           errors;
    int           done_cycle;
    int           match;

    function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] value);
        crc = crc ^ {value, 8'h00};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h8bb7 : {crc[14:0], 1'b0};
        return crc;
    endfunction

    // Report an unknown control output, and data that is unknown while out_valid is high
    task automatic check_outputs(int cycle);
        logic [SIGNALS-1:0] unknown;
        unknown[0] = $isunknown(in_ready);
        unknown[1] = $isunknown(out_valid);
        unknown[2] = out_valid === 1'b1 && $isunknown(out_slot);
        unknown[3] = out_valid === 1'b1 && $isunknown(out_gen);
        unknown[4] = out_valid === 1'b1 && $isunknown(out_granule);
        unknown[5] = $isunknown(scan_out);
        unknown[6] = out_valid === 1'b1 && $isunknown(out_data);
        unknown[7] = out_valid === 1'b1 && $isunknown(out_crc);
        note_unknown(unknown, cycle);
    endtask

    // Count unknown outputs by signal, printing the first edges in full
    task automatic note_unknown(logic [SIGNALS-1:0] unknown, int cycle);
        string found;
        found = "";
        for (int index = 0; index < SIGNALS; index++) begin
            if (unknown[index]) begin
                found = {found, " ", signal_name[index]};
                if (unknown_count[index] == 0)
                    unknown_first[index] = cycle;
                unknown_last[index] = cycle;
                unknown_count[index]++;
            end
        end
        checked_edges++;
        if (found != "") begin
            unknown_edges++;
            if (unknown_edges <= 5)
                $display("reset_x: X or Z at clk_core edge %0d:%s", cycle, found);
        end
    endtask

    task automatic summarize();
        for (int index = 0; index < SIGNALS; index++)
            if (unknown_count[index] != 0)
                $display("reset_x: %s is X or Z at %0d edges, first %0d, last %0d", signal_name[index],
                         unknown_count[index], unknown_first[index], unknown_last[index]);
        $display("reset_x: %0d clk_core edges checked after release, %0d with an unknown output",
                 checked_edges, unknown_edges);
    endtask

    initial begin
        // Build the granules and their weighted CRC terms
        for (int entry = 0; entry < GRANULES; entry++) begin
            for (int index = 0; index < 16; index++)
                plain[entry][8*index +: 8] = 8'(entry * 53 + index * 29 + 7);
            cipher[entry]   = xts_encrypt(KEY1, TWEAK, granule_index[entry], plain[entry]);
            weighted[entry] = 16'h0000;
            for (int index = 0; index < 16; index++)
                weighted[entry] = crc_byte(weighted[entry], plain[entry][8*index +: 8]);
            for (int index = 0; index < 16 * (31 - granule_index[entry]); index++)
                weighted[entry] = crc_byte(weighted[entry], 8'h00);
            retired[entry] = 1'b0;
        end
        $display("reset_x: lane, resets low for %0d clk_core cycles", RESET_CYCLES);

        for (int index = 0; index < SIGNALS; index++)
            unknown_count[index] = 0;
        next_beat     = 0;
        retirements   = 0;
        unknown_edges = 0;
        checked_edges = 0;
        errors        = 0;
        done_cycle    = -1;

        // Drive cycle k, then sample just before edge k. clk_pkt rises on odd edges, as the top gives it.
        for (int cycle = 0; cycle < CYCLE_LIMIT; cycle++) begin
            rst_n = (cycle >= RESET_CYCLES);
            if (cycle >= RESET_CYCLES && next_beat < 3 * GRANULES) begin
                in_valid   = 1'b1;
                in_first   = (next_beat % 3 == 0);
                in_slot    = SLOT;
                in_gen     = GEN;
                in_granule = 5'(granule_index[next_beat / 3]);
                case (next_beat % 3)
                    0: in_data = cipher[next_beat / 3];
                    1: in_data = TWEAK;
                    default: in_data = round_key(KEY1, 10);
                endcase
            end else begin
                in_valid = 1'b0;
            end
            out_ready = (cycle % 5 != 0);
            #(HALF - MARGIN);

            if (cycle >= RESET_CYCLES)
                check_outputs(cycle);

            // Take the handshakes of this edge
            if (cycle % 2 == 1 && in_valid === 1'b1 && in_ready === 1'b1) begin
                $display("reset_x: beat %0d accepted at clk_core edge %0d", next_beat, cycle);
                next_beat++;
            end
            if (out_valid === 1'b1 && out_ready) begin
                match = -1;
                for (int entry = 0; entry < GRANULES; entry++)
                    if (out_granule === 5'(granule_index[entry]) && !retired[entry])
                        match = entry;
                if (match < 0 || out_slot !== SLOT || out_gen !== GEN || out_data !== plain[match] ||
                    out_crc !== weighted[match]) begin
                    errors++;
                    $display("reset_x: FAIL retirement slot %0d gen %0d granule %0d crc %h", out_slot, out_gen,
                             out_granule, out_crc);
                end else begin
                    retired[match] = 1'b1;
                end
                $display("reset_x: granule %0d retired at clk_core edge %0d", out_granule, cycle);
                retirements++;
                if (retirements == GRANULES)
                    done_cycle = cycle;
            end

            #MARGIN begin
                clk_core = 1'b1;
                clk_pkt  = (cycle % 2 == 1);
            end
            #HALF clk_core = 1'b0;
            if (done_cycle >= 0 && cycle >= done_cycle + TAIL_CYCLES)
                break;
        end

        // Judge the run
        if (retirements != GRANULES) begin
            errors++;
            $display("reset_x: FAIL traffic incomplete, %0d of %0d beats in and %0d of %0d granules out by cycle %0d",
                     next_beat, 3 * GRANULES, retirements, GRANULES, CYCLE_LIMIT);
        end
        summarize();
        if (errors == 0 && unknown_edges == 0)
            $display("reset_x: lane PASS");
        else
            $display("reset_x: lane FAIL");
        $finish;
    end

endmodule

// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 20;
`else
    localparam int CHAINS = 2;
`endif
    localparam realtime HALF = 5.0;
    localparam int RESET_CYCLES = 16;

    logic              clock   = 1'b0;
    logic              reset_n = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int unsigned length     [CHAINS];
    int unsigned parity     [CHAINS];
    int unsigned compared   [CHAINS];
    int unsigned mismatches [CHAINS];
    int          first_miss [CHAINS];
    int unsigned cycles;
    int unsigned value;
    int unsigned progress;
    int unsigned failures;
    logic        expected;

    // Hash chain and cycle into one pattern bit. scripts/scan_shift uses the same hash.
    function automatic logic pattern(int unsigned chain, int unsigned index);
        int unsigned mix;
        mix = index * 32'h9e3779b1 + chain * 32'h85ebca6b + 32'h27d4eb2f;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2c1b3c6d;
        mix = mix ^ (mix >> 12);
        mix = mix * 32'h297a2d39;
        mix = mix ^ (mix >> 15);
        return mix[0];
    endfunction

`ifdef SCAN_TOP
    // Shift mode at the top, clk_core on every clock through the bypass muxes
    xts_top dut (
        .clk_core      (clock),
        .div_sync      (1'b0),
        .rst_core_n    (reset_n),
        .rst_pkt_n     (reset_n),
        .rst_dma_n     (reset_n),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tdata  (256'd0),
        .s_axis_tkeep  (32'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (106'd0),
        .dma_valid     (),
        .dma_ready     (1'b0),
        .dma_data      (),
        .dma_first     (),
        .dma_last      (),
        .dma_tag       (),
        .dma_lba       (),
        .dma_status    ()
    );
`else
    // Shift mode at the lane, one clock on both clock pins as the top gives in test mode
    xts_lane dut (
        .clk_core    (clock),
        .clk_pkt     (clock),
        .rst_core_n  (reset_n),
        .rst_pkt_n   (reset_n),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .in_valid    (1'b0),
        .in_first    (1'b0),
        .in_data     (128'd0),
        .in_slot     (6'd0),
        .in_gen      (2'd0),
        .in_granule  (5'd0),
        .in_ready    (),
        .out_valid   (),
        .out_data    (),
        .out_crc     (),
        .out_slot    (),
        .out_gen     (),
        .out_granule (),
        .out_ready   (1'b0)
    );
`endif

    initial begin
        // Read the traced chains
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("scan_shift: FAIL no +cycles given");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("scan_shift: FAIL no +length%0d given", chain);
                $finish;
            end
            length[chain] = value;
            if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
                $display("scan_shift: FAIL no +parity%0d given", chain);
                $finish;
            end
            parity[chain] = value;
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_miss[chain] = -1;
        end
        progress = cycles / 10 + 1;
        $display("scan_shift: bench shifts %0d chains for %0d cycles", CHAINS, cycles);

        // Shift the patterns, with the resets low for the first cycles
        for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern(chain, cycle);
            #(HALF - 1.0);

            // Compare the bit that entered exactly length clocks ago
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    expected = pattern(chain, cycle - length[chain]) ^ parity[chain][0];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (first_miss[chain] < 0)
                            first_miss[chain] = cycle;
                    end
                end
            end
            $display("trace %0d %b", cycle, scan_out);

            #1.0 clock = 1'b1;
            #HALF clock = 1'b0;
            if (cycle + 1 == RESET_CYCLES)
                reset_n = 1'b1;
            if (cycle % progress == 0)
                $display("scan_shift: cycle %0d of %0d", cycle, cycles);
        end

        // Report each chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0 || compared[chain] < 2 * length[chain]) begin
                failures++;
                $display("scan_shift: chain %0d FAIL, length %0d parity %0d, %0d of %0d bits wrong, first at cycle %0d",
                         chain, length[chain], parity[chain], mismatches[chain], compared[chain], first_miss[chain]);
            end else begin
                $display("scan_shift: chain %0d PASS, length %0d parity %0d, %0d bits compared",
                         chain, length[chain], parity[chain], compared[chain]);
            end
        end
        if (failures == 0)
            $display("scan_shift: bench PASS");
        else
            $display("scan_shift: bench FAIL, %0d chains", failures);
        $finish;
    end

endmodule

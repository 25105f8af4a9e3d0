// Fragment buffer
module xts_fragment_buffer #(
    parameter int NUM_SLOTS = 32
) (
    input  logic                   clk_pkt,
    input  logic                   pkt_rst_n,
    input  logic                   scan_en,
    input  logic [NUM_SLOTS-1:0]   slot_open,
    input  logic [2*NUM_SLOTS-1:0] slot_gen,

    input  logic                   part_valid,
    output logic                   part_ready,
    input  logic [5:0]             part_slot,
    input  logic [1:0]             part_gen,
    input  logic [4:0]             part_granule,
    input  logic [127:0]           part_data,
    input  logic [15:0]            part_mask,

    input  logic [1:0]             row_valid,
    input  logic [11:0]            row_slot,
    input  logic [3:0]             row_gen,
    input  logic [9:0]             row_granule,

    output logic                   done_valid,
    input  logic                   done_ready,
    output logic [5:0]             done_slot,
    output logic [1:0]             done_gen,
    output logic [4:0]             done_granule,
    output logic [127:0]           done_data
);

    localparam int SW = $clog2(NUM_SLOTS);

    localparam int N = NUM_SLOTS;

    logic [N-1:0]  entry_valid;
    logic [5:0]    entry_slot    [N];
    logic [1:0]    entry_gen     [N];
    logic [4:0]    entry_granule [N];
    logic [127:0]  entry_data    [N];
    logic [15:0]   entry_mask    [N];
    logic [N-1:0]  entry_clk;
    logic          done_clk;

    logic          current;
    logic          take;
    logic [N-1:0]  match;
    logic          hit;
    logic [127:0]  old_data;
    logic [15:0]   old_mask;
    logic [127:0]  merged_data;
    logic [15:0]   merged_mask;
    logic          complete;
    logic          vacant;
    logic [5:0]    vacant_pick;
    logic [N-1:0]  write_entry;
    logic [N-1:0]  stored_clear;

    logic [31:0]   arrived       [N];
    logic [N-1:0]  arrived_clk;
    logic [31:0]   arrived_set   [N];
    logic [1:0]    row_current;
    logic          row_same;
    logic          done_current;
    logic          done_same;
    logic          used;

    // Mark granules that arrived whole or were completed here
    // A partial of a marked granule can no longer contribute, so it takes no entry. A merged
    // granule is marked from the output register, which keeps the merge off the gates' enables.
    always_comb begin
        for (int r = 0; r < 2; r++)
            row_current[r] = row_valid[r] && slot_open[row_slot[6*r +: SW]]
                             && slot_gen[2*row_slot[6*r +: 6] +: 2] == row_gen[2*r +: 2];
        done_current = done_valid && slot_open[done_slot[SW-1:0]] && slot_gen[2*done_slot +: 2] == done_gen;
    end

    always_comb begin
        for (int s = 0; s < N; s++) begin
            arrived_set[s] = '0;
            for (int r = 0; r < 2; r++)
                if (row_current[r] && row_slot[6*r +: 6] == 6'(s))
                    arrived_set[s][row_granule[5*r +: 5]] = 1'b1;
            if (done_current && done_slot == 6'(s))
                arrived_set[s][done_granule] = 1'b1;
        end
    end

    for (genvar s = 0; s < N; s++) begin : g_arrived
        xts_icg u_gate (
            .clk        (clk_pkt),
            .enable     (!pkt_rst_n || arrived_set[s] != '0 || (!slot_open[s] && arrived[s] != '0)),
            .test_enable(scan_en),
            .gated_clk  (arrived_clk[s])
        );

        logic [31:0] arrived_q;

        always_ff @(posedge arrived_clk[s]) begin
            if (!pkt_rst_n || !slot_open[s])
                arrived_q <= '0;
            else
                arrived_q <= arrived_q | arrived_set[s];
        end

        assign arrived[s] = arrived_q;
    end

    // Look the granule up
    always_comb begin
        row_same = 1'b0;
        for (int r = 0; r < 2; r++)
            if (row_current[r] && row_slot[6*r +: 6] == part_slot && row_granule[5*r +: 5] == part_granule)
                row_same = 1'b1;
    end

    assign done_same  = done_current && done_slot == part_slot && done_granule == part_granule;
    assign current    = slot_open[part_slot[SW-1:0]] && slot_gen[2*part_slot +: 2] == part_gen;
    assign used       = arrived[part_slot[SW-1:0]][part_granule] || row_same || done_same;
    assign part_ready = !done_valid || done_ready;
    assign take       = part_valid && part_ready && current && !used;

    always_comb begin
        old_data = '0;
        old_mask = '0;
        for (int e = 0; e < N; e++) begin
            match[e] = entry_valid[e] && entry_slot[e] == part_slot && entry_gen[e] == part_gen
                       && entry_granule[e] == part_granule;
            if (match[e]) begin
                old_data = old_data | entry_data[e];
                old_mask = old_mask | entry_mask[e];
            end
        end
    end

    assign hit = match != '0;

    // Merge, keeping bytes that are already present
    always_comb begin
        for (int b = 0; b < 16; b++)
            merged_data[8*b +: 8] = old_mask[b] ? old_data[8*b +: 8] : part_data[8*b +: 8];
    end

    assign merged_mask = old_mask | part_mask;
    assign complete    = merged_mask == 16'hffff;

    // Find a vacant entry
    always_comb begin
        vacant      = 1'b0;
        vacant_pick = '0;
        for (int e = N - 1; e >= 0; e--) begin
            if (!entry_valid[e]) begin
                vacant      = 1'b1;
                vacant_pick = 6'(e);
            end
        end
    end

    always_comb begin
        for (int e = 0; e < N; e++)
            write_entry[e] = take && !complete && (hit ? match[e] : (vacant && vacant_pick == 6'(e)));
    end

    // Give back entries that are not written in this cycle
    // An entry is cleared in every cycle in which its slot is not open, since a decided sector's later
    // pieces are dropped, and its record may wait at the DMA port for any time. A written entry takes a
    // partial of an open slot whose granule is not marked, while its stored fields may still name the
    // slot that used it last.
    always_comb begin
        for (int e = 0; e < N; e++) begin
            stored_clear[e] = !slot_open[entry_slot[e][SW-1:0]];
            for (int r = 0; r < 2; r++)
                if (row_current[r] && entry_slot[e] == row_slot[6*r +: 6] && entry_gen[e] == row_gen[2*r +: 2]
                    && entry_granule[e] == row_granule[5*r +: 5])
                    stored_clear[e] = 1'b1;
        end
    end

    // Update entries
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            entry_valid <= '0;
        end else begin
            for (int e = 0; e < N; e++) begin
                if (write_entry[e])
                    entry_valid[e] <= 1'b1;
                else if ((take && complete && match[e]) || stored_clear[e])
                    entry_valid[e] <= 1'b0;
            end
        end
    end

    for (genvar e = 0; e < N; e++) begin : g_entry
        xts_icg u_gate (
            .clk        (clk_pkt),
            .enable     (write_entry[e]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk[e])
        );

        logic [5:0]   slot_q;
        logic [1:0]   gen_q;
        logic [4:0]   granule_q;
        logic [127:0] data_q;
        logic [15:0]  mask_q;

        always_ff @(posedge entry_clk[e]) begin
            slot_q    <= part_slot;
            gen_q     <= part_gen;
            granule_q <= part_granule;
            data_q    <= merged_data;
            mask_q    <= merged_mask;
        end

        assign entry_slot[e]    = slot_q;
        assign entry_gen[e]     = gen_q;
        assign entry_granule[e] = granule_q;
        assign entry_data[e]    = data_q;
        assign entry_mask[e]    = mask_q;
    end

    // Emit a completed granule
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            done_valid <= 1'b0;
        else if (part_ready)
            done_valid <= take && complete;
    end

    xts_icg u_done_gate (
        .clk        (clk_pkt),
        .enable     (take && complete),
        .test_enable(scan_en),
        .gated_clk  (done_clk)
    );

    always_ff @(posedge done_clk) begin
        done_slot    <= part_slot;
        done_gen     <= part_gen;
        done_granule <= part_granule;
        done_data    <= merged_data;
    end

endmodule

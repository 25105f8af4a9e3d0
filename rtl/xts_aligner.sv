// Granule aligner
module xts_aligner (
    input  logic         clk_pkt,
    input  logic         pkt_rst_n,
    input  logic         scan_en,

    input  logic         align_valid,
    output logic         align_ready,
    input  logic         align_drop,
    input  logic         align_last,
    input  logic [5:0]   align_slot,
    input  logic [1:0]   align_gen,
    input  logic [255:0] align_data,
    input  logic [31:0]  align_mask,
    input  logic [3:0]   align_rotate,
    input  logic [4:0]   align_granule,

    output logic [1:0]   row_valid,
    input  logic         row_ready,
    output logic [11:0]  row_slot,
    output logic [3:0]   row_gen,
    output logic [9:0]   row_granule,
    output logic [255:0] row_data,

    output logic         part_valid,
    input  logic         part_ready,
    output logic [5:0]   part_slot,
    output logic [1:0]   part_gen,
    output logic [4:0]   part_granule,
    output logic [127:0] part_data,
    output logic [15:0]  part_mask,

    output logic         busy
);

    logic [383:0] window;
    logic [47:0]  window_mask;
    logic [127:0] granule_data [3];
    logic [15:0]  granule_mask [3];
    logic [4:0]   granule_index [3];
    logic         residue_used;
    logic [1:0]   highest;
    logic [2:0]   is_full;
    logic [2:0]   is_part;
    logic [2:0]   is_rest;

    // Residue of the granule in progress
    logic         residue_valid;
    logic [5:0]   residue_slot;
    logic [1:0]   residue_gen;
    logic [4:0]   residue_granule;
    logic [127:0] residue_data;
    logic [15:0]  residue_mask;

    // Output registers
    logic         row_pending;
    logic [1:0]   part_count;
    logic [5:0]   spare_slot;
    logic [1:0]   spare_gen;
    logic [4:0]   spare_granule;
    logic [127:0] spare_data;
    logic [15:0]  spare_mask;

    logic         take;
    logic [1:0]   full_count;
    logic [1:0]   new_parts;
    logic [1:0]   fill;
    logic [127:0] full_data [2];
    logic [4:0]   full_index [2];
    logic [127:0] part_first_data;
    logic [15:0]  part_first_mask;
    logic [4:0]   part_first_index;
    logic [127:0] part_second_data;
    logic [15:0]  part_second_mask;
    logic [4:0]   part_second_index;
    logic         row_clk;
    logic         residue_clk;
    logic         part_clk;
    logic         spare_clk;
    logic         load_part;
    logic         load_spare;

    // Rotate the beat onto granule boundaries
    assign window      = {128'd0, align_data} << {align_rotate, 3'b000};
    assign window_mask = {16'd0, align_mask} << align_rotate;

    assign residue_used = residue_valid && residue_slot == align_slot && residue_gen == align_gen
                          && residue_granule == align_granule;

    always_comb begin
        for (int g = 0; g < 3; g++) begin
            granule_data[g]  = window[128*g +: 128];
            granule_mask[g]  = window_mask[16*g +: 16];
            granule_index[g] = align_granule + 5'(g);
        end
        if (residue_used) begin
            for (int b = 0; b < 16; b++) begin
                if (residue_mask[b])
                    granule_data[0][8*b +: 8] = residue_data[8*b +: 8];
            end
            granule_mask[0] = granule_mask[0] | residue_mask;
        end
    end

    // Sort granules into full, partial and residue
    always_comb begin
        highest = 2'd0;
        for (int g = 0; g < 3; g++) begin
            if (granule_mask[g] != 16'd0)
                highest = 2'(g);
        end
        for (int g = 0; g < 3; g++) begin
            is_full[g] = granule_mask[g] == 16'hffff;
            is_rest[g] = !is_full[g] && granule_mask[g] != 16'd0 && 2'(g) == highest && !granule_mask[g][15] && !align_last;
            is_part[g] = !is_full[g] && granule_mask[g] != 16'd0 && !is_rest[g];
        end
    end

    always_comb begin
        full_count = 2'd0;
        full_data[0]  = granule_data[0];
        full_data[1]  = granule_data[1];
        full_index[0] = granule_index[0];
        full_index[1] = granule_index[1];
        for (int g = 2; g >= 0; g--) begin
            if (is_full[g]) begin
                full_data[1]  = full_data[0];
                full_index[1] = full_index[0];
                full_data[0]  = granule_data[g];
                full_index[0] = granule_index[g];
            end
        end
        for (int g = 0; g < 3; g++)
            full_count = full_count + 2'(is_full[g]);
    end

    always_comb begin
        new_parts         = 2'd0;
        part_first_data   = granule_data[0];
        part_first_mask   = granule_mask[0];
        part_first_index  = granule_index[0];
        part_second_data  = granule_data[highest];
        part_second_mask  = granule_mask[highest];
        part_second_index = granule_index[highest];
        if (is_part[0]) begin
            new_parts = 2'd1;
            if (highest != 2'd0 && is_part[highest])
                new_parts = 2'd2;
        end else if (is_part[highest]) begin
            new_parts        = 2'd1;
            part_first_data  = granule_data[highest];
            part_first_mask  = granule_mask[highest];
            part_first_index = granule_index[highest];
        end
    end

    // Accept a piece once the outputs have drained
    assign align_ready = (!row_pending || row_ready) && (part_count == 2'd0 || (part_count == 2'd1 && part_ready));
    assign take        = align_valid && align_ready && !align_drop;
    assign busy        = residue_valid || row_pending || part_count != 2'd0;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            residue_valid <= 1'b0;
        end else if (align_valid && align_ready) begin
            residue_valid <= !align_drop && (is_rest != 3'd0);
        end
    end

    xts_icg u_residue_gate (
        .clk        (clk_pkt),
        .enable     (take && is_rest != 3'd0),
        .test_enable(scan_en),
        .gated_clk  (residue_clk)
    );

    always_ff @(posedge residue_clk) begin
        residue_slot    <= align_slot;
        residue_gen     <= align_gen;
        residue_granule <= granule_index[highest];
        residue_data    <= granule_data[highest];
        residue_mask    <= granule_mask[highest];
    end

    // Register full granules as one queue row
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            row_pending <= 1'b0;
            row_valid   <= '0;
        end else if (!row_pending || row_ready) begin
            row_pending <= take && full_count != 2'd0;
            row_valid   <= take ? {full_count == 2'd2, full_count != 2'd0} : 2'b00;
        end
    end

    xts_icg u_row_gate (
        .clk        (clk_pkt),
        .enable     (take && full_count != 2'd0),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row_slot    <= {align_slot, align_slot};
        row_gen     <= {align_gen, align_gen};
        row_granule <= {full_index[1], full_index[0]};
        row_data    <= {full_data[1], full_data[0]};
    end

    // Register partial granules, two deep
    assign fill       = take ? new_parts : 2'd0;
    assign load_part  = (fill != 2'd0 && (part_count == 2'd0 || (part_count == 2'd1 && part_ready)))
                        || (part_count == 2'd2 && part_ready);
    assign load_spare = fill == 2'd2;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            part_count <= '0;
        else
            part_count <= part_count - 2'(part_valid && part_ready) + fill;
    end

    assign part_valid = part_count != 2'd0;

    xts_icg u_part_gate (
        .clk        (clk_pkt),
        .enable     (load_part),
        .test_enable(scan_en),
        .gated_clk  (part_clk)
    );

    xts_icg u_spare_gate (
        .clk        (clk_pkt),
        .enable     (load_spare),
        .test_enable(scan_en),
        .gated_clk  (spare_clk)
    );

    always_ff @(posedge part_clk) begin
        if (part_count == 2'd2) begin
            part_slot    <= spare_slot;
            part_gen     <= spare_gen;
            part_granule <= spare_granule;
            part_data    <= spare_data;
            part_mask    <= spare_mask;
        end else begin
            part_slot    <= align_slot;
            part_gen     <= align_gen;
            part_granule <= part_first_index;
            part_data    <= part_first_data;
            part_mask    <= part_first_mask;
        end
    end

    always_ff @(posedge spare_clk) begin
        spare_slot    <= align_slot;
        spare_gen     <= align_gen;
        spare_granule <= part_second_index;
        spare_data    <= part_second_data;
        spare_mask    <= part_second_mask;
    end

endmodule

// Lane round loop
module xts_lane_rounds (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         test_enable,
    input  logic         prep_valid,
    input  logic [127:0] prep_state,
    input  logic [127:0] prep_key,
    input  logic [31:0]  prep_cross,
    input  logic [127:0] prep_tweak,
    input  logic [12:0]  prep_tag,
    output logic         prep_consume,
    output logic         retire_valid,
    output logic [127:0] retire_data,
    output logic [12:0]  retire_tag,
    input  logic         retire_ready
);

    // Stage one registers
    logic         valid_a;
    logic [3:0]   round_a;
    logic [12:0]  tag_a;
    logic [127:0] tweak_a;
    logic [127:0] state_a;
    logic [127:0] key_a;
    logic [31:0]  cross_a;

    // Stage two registers
    logic         valid_b;
    logic [3:0]   round_b;
    logic [12:0]  tag_b;
    logic [127:0] tweak_b;
    logic [127:0] state_b;
    logic [127:0] key_b;
    logic [31:0]  sub_word_b;

    logic         stall;
    logic         thread_free;
    logic         loop_enable;
    logic         gated_clk;
    logic [127:0] shifted;
    logic [127:0] substituted;
    logic [31:0]  key_sub_word;
    logic [127:0] unmixed;
    logic [127:0] next_key;
    logic [7:0]   round_constant;

    // Hold both threads while the finishing granule has nowhere to go
    assign retire_valid = valid_b && (round_b == 4'd9);
    assign stall        = retire_valid && !retire_ready;
    assign thread_free  = !valid_b || (round_b == 4'd9);
    assign prep_consume = prep_valid && thread_free && !stall;
    assign loop_enable  = !rst_core_n || (!stall && (valid_a || valid_b || prep_valid));

    // Stop the loop clock when idle or stalled
    xts_icg u_icg (
        .clk        (clk_core),
        .enable     (loop_enable),
        .test_enable(test_enable),
        .gated_clk  (gated_clk)
    );

    // Apply InvShiftRows
    for (genvar c = 0; c < 4; c++) begin : g_shift_column
        for (genvar r = 0; r < 4; r++) begin : g_shift_row
            assign shifted[32*c + 8*r +: 8] = state_a[32*((c + 4 - r) % 4) + 8*r +: 8];
        end
    end

    // Apply InvSubBytes
    for (genvar b = 0; b < 16; b++) begin : g_inv_sbox
        xts_aes_inv_sbox u_inv_sbox (
            .in_byte (shifted[8*b +: 8]),
            .out_byte(substituted[8*b +: 8])
        );
    end

    // Substitute the key word for the next inverse key step
    xts_aes_sub_word u_sub_word (
        .in_word (cross_a),
        .out_word(key_sub_word)
    );

    // Advance stage one
    always_ff @(posedge gated_clk) begin
        if (!rst_core_n)
            valid_b <= 1'b0;
        else
            valid_b <= valid_a;
    end

    always_ff @(posedge gated_clk) begin
        round_b    <= round_a;
        tag_b      <= tag_a;
        tweak_b    <= tweak_a;
        state_b    <= substituted;
        key_b      <= key_a;
        sub_word_b <= key_sub_word;
    end

    // Add the round key and apply InvMixColumns
    xts_aes_inv_mix_columns u_inv_mix_columns (
        .in_state (state_b ^ key_b),
        .out_state(unmixed)
    );

    // Pick the round constant of the next inverse key step
    always_comb begin
        case (round_b)
            4'd0:    round_constant = 8'h1b;
            4'd1:    round_constant = 8'h80;
            4'd2:    round_constant = 8'h40;
            4'd3:    round_constant = 8'h20;
            4'd4:    round_constant = 8'h10;
            4'd5:    round_constant = 8'h08;
            4'd6:    round_constant = 8'h04;
            4'd7:    round_constant = 8'h02;
            default: round_constant = 8'h01;
        endcase
    end

    // Step the key back one round
    assign next_key[31:0]   = key_b[31:0] ^ sub_word_b ^ {24'd0, round_constant};
    assign next_key[63:32]  = key_b[63:32] ^ key_b[31:0];
    assign next_key[95:64]  = key_b[95:64] ^ key_b[63:32];
    assign next_key[127:96] = key_b[127:96] ^ key_b[95:64];

    // Advance stage two or let the next granule into the freed thread
    always_ff @(posedge gated_clk) begin
        if (!rst_core_n)
            valid_a <= 1'b0;
        else
            valid_a <= !thread_free || prep_valid;
    end

    always_ff @(posedge gated_clk) begin
        if (thread_free) begin
            round_a <= 4'd0;
            tag_a   <= prep_tag;
            tweak_a <= prep_tweak;
            state_a <= prep_state;
            key_a   <= prep_key;
            cross_a <= prep_cross;
        end else begin
            round_a <= round_b + 4'd1;
            tag_a   <= tag_b;
            tweak_a <= tweak_b;
            state_a <= unmixed;
            key_a   <= next_key;
            cross_a <= key_b[127:96] ^ key_b[63:32];
        end
    end

    // Finish the last round and remove the tweak
    assign retire_data = state_b ^ key_b ^ tweak_b;
    assign retire_tag  = tag_b;

endmodule

// Shared AES-128 encrypt unit
module xts_tweak (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pkt_clk,
    input  logic         pkt_rst_n,
    input  logic         job_valid,
    input  logic         job_kind,
    input  logic [127:0] job_key,
    input  logic [127:0] job_block,
    input  logic [7:0]   job_id,
    input  logic         job_abort,
    output logic         job_ready,
    output logic         done_valid,
    output logic [7:0]   done_id,
    output logic [127:0] done_data
);

    localparam logic KIND_ROUND_KEY = 1'b1;

    logic         slow_edge_next;
    logic         accept;
    logic         accept_next;
    logic         publish;
    logic         busy;
    logic         busy_next;
    logic         finished;
    logic         second_half;
    logic [3:0]   round;
    logic         kind;
    logic [7:0]   id;
    logic [127:0] state;
    logic [127:0] key;
    logic         last_round;
    logic [127:0] substituted;
    logic [127:0] shifted;
    logic [127:0] mixed;
    logic [31:0]  key_sub_word;
    logic [7:0]   round_constant;
    logic [127:0] next_key;

    // Track clk_pkt edges
    xts_phase #(
        .RATIO(2)
    ) u_phase (
        .fast_clk      (clk),
        .fast_rst_n    (rst_n),
        .slow_clk      (pkt_clk),
        .slow_rst_n    (pkt_rst_n),
        .slow_edge_next(slow_edge_next)
    );

    // Take a job on a clk_pkt edge, so the request side sees each handshake once.
    // The decision is registered in the cycle before that edge, where job_ready
    // takes its next value and job_valid, a clk_pkt register, already holds its
    // value, so the wide load below starts from a flop.
    always_ff @(posedge clk) begin
        if (!rst_n)
            accept_next <= 1'b0;
        else
            accept_next <= job_valid && !busy_next && !slow_edge_next;
    end

    assign accept  = accept_next;

    // A job starts on a clk_pkt edge and runs 20 cycles, so its result is published where clk_pkt does not rise
    assign publish = busy && finished && !job_abort;

    assign busy_next = accept || (busy && !job_abort && !publish);

    // Apply SubBytes
    for (genvar b = 0; b < 16; b++) begin : g_sbox
        xts_aes_sbox u_sbox (
            .in_byte (state[8*b +: 8]),
            .out_byte(substituted[8*b +: 8])
        );
    end

    // Apply ShiftRows
    for (genvar c = 0; c < 4; c++) begin : g_shift_column
        for (genvar r = 0; r < 4; r++) begin : g_shift_row
            assign shifted[32*c + 8*r +: 8] = substituted[32*((c + r) % 4) + 8*r +: 8];
        end
    end

    // Substitute the last key word
    xts_aes_sub_word u_sub_word (
        .in_word (key[127:96]),
        .out_word(key_sub_word)
    );

    // Apply MixColumns
    xts_aes_mix_columns u_mix_columns (
        .in_state (state),
        .out_state(mixed)
    );

    // Pick the round constant
    always_comb begin
        case (round)
            4'd1:    round_constant = 8'h01;
            4'd2:    round_constant = 8'h02;
            4'd3:    round_constant = 8'h04;
            4'd4:    round_constant = 8'h08;
            4'd5:    round_constant = 8'h10;
            4'd6:    round_constant = 8'h20;
            4'd7:    round_constant = 8'h40;
            4'd8:    round_constant = 8'h80;
            4'd9:    round_constant = 8'h1b;
            default: round_constant = 8'h36;
        endcase
    end

    // Expand the next round key in the first half of the round, so that the
    // second half is only MixColumns and AddRoundKey
    assign next_key[31:0]   = key[31:0] ^ key_sub_word ^ {24'd0, round_constant};
    assign next_key[63:32]  = next_key[31:0] ^ key[63:32];
    assign next_key[95:64]  = next_key[63:32] ^ key[95:64];
    assign next_key[127:96] = next_key[95:64] ^ key[127:96];

    // Sequence the job
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            finished <= 1'b0;
        end else begin
            busy <= busy_next;
            if (accept)
                finished <= 1'b0;
            else if (busy && second_half && (round == 4'd10))
                finished <= 1'b1;
        end
    end

    // Run two cycles a round, SubBytes first and MixColumns with AddRoundKey second
    always_ff @(posedge clk) begin
        if (accept) begin
            second_half <= 1'b0;
            round       <= 4'd1;
            kind        <= job_kind;
            id          <= job_id;
            state       <= job_block ^ job_key;
            key         <= job_key;
        end else if (busy && !finished && !second_half) begin
            second_half <= 1'b1;
            state       <= shifted;
            key         <= next_key;
            last_round  <= round == 4'd10;
        end else if (busy && !finished) begin
            second_half <= 1'b0;
            round       <= round + 4'd1;
            if (last_round)
                state <= state ^ key;
            else
                state <= mixed ^ key;
        end
    end

    // Change the handshake outputs only where clk_pkt does not rise
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_ready  <= 1'b0;
            done_valid <= 1'b0;
        end else if (!slow_edge_next) begin
            job_ready  <= !busy_next;
            done_valid <= publish;
        end
    end

    // Hold the result until the next job completes
    always_ff @(posedge clk) begin
        if (publish) begin
            done_id <= id;
            if (kind == KIND_ROUND_KEY)
                done_data <= key;
            else
                done_data <= state;
        end
    end

endmodule

// Lane granule preparation
module xts_lane_prep (
    input  logic              clk_core,
    input  logic              rst_core_n,
    input  logic              test_enable,
    input  logic              slow_edge_next,
    input  logic [1:0]        fill_toggle,
    input  logic [1:0][127:0] entry_cipher,
    input  logic [1:0][127:0] entry_tweak,
    input  logic [1:0][127:0] entry_key,
    input  logic [1:0][12:0]  entry_tag,
    output logic [1:0]        take_toggle,
    input  logic              prep_consume,
    output logic              prep_valid,
    output logic [127:0]      prep_state,
    output logic [127:0]      prep_key,
    output logic [31:0]       prep_cross,
    output logic [127:0]      prep_tweak,
    output logic [12:0]       prep_tag
);

    logic         read_index;
    logic         entry_full;
    logic [1:0]   entry_ready;
    logic [31:0]  key_cross_q;
    logic         take;
    logic [127:0] cipher;
    logic [127:0] tweak;
    logic [127:0] key;
    logic [12:0]  tag;
    logic [31:0]  key_sub_word;
    logic [31:0]  key_sub_word_q;
    logic         gated_clk;

    // Select the oldest entry
    assign cipher     = entry_cipher[read_index];
    assign tweak      = entry_tweak[read_index];
    assign key        = entry_key[read_index];
    assign tag        = entry_tag[read_index];
    assign entry_full = fill_toggle[read_index] != take_toggle[read_index];

    // Start the inverse key step two cycles ahead, to keep the entry select out of the S-box cycle
    always_ff @(posedge clk_core) begin
        key_cross_q <= key[127:96] ^ key[95:64];
    end

    xts_aes_sub_word u_sub_word (
        .in_word (key_cross_q),
        .out_word(key_sub_word)
    );

    always_ff @(posedge clk_core) begin
        key_sub_word_q <= key_sub_word;
    end

    // Take an entry only where clk_pkt does not rise, because the entry's owner reads take_toggle
    assign take = entry_ready[1] && !slow_edge_next && (!prep_valid || prep_consume);

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            read_index  <= 1'b0;
            take_toggle <= 2'b00;
            entry_ready <= 2'b00;
        end else begin
            entry_ready <= {entry_ready[0] && !take, entry_full && !take};
            if (take) begin
                read_index              <= !read_index;
                take_toggle[read_index] <= !take_toggle[read_index];
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            prep_valid       <= 1'b0;
        else if (take)
            prep_valid       <= 1'b1;
        else if (prep_consume)
            prep_valid       <= 1'b0;
    end

    // Form the first round input and round key 9
    xts_icg u_icg (
        .clk        (clk_core),
        .enable     (take),
        .test_enable(test_enable),
        .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        prep_tweak       <= tweak;
        prep_state       <= cipher ^ key ^ tweak;
        prep_key[31:0]   <= key[31:0] ^ key_sub_word_q ^ 32'h36;
        prep_key[63:32]  <= key[63:32] ^ key[31:0];
        prep_key[95:64]  <= key[95:64] ^ key[63:32];
        prep_key[127:96] <= key[127:96] ^ key[95:64];
        prep_cross       <= key[127:96] ^ key[63:32];
        prep_tag         <= tag;
    end

endmodule

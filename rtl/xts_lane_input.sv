// Lane input buffer
module xts_lane_input (
    input  logic                  clk_pkt,
    input  logic                  rst_pkt_n,
    input  logic                  test_enable,
    input  logic                  in_valid,
    input  logic                  in_first,
    input  logic [127:0]          in_data,
    input  logic [5:0]            in_slot,
    input  logic [1:0]            in_gen,
    input  logic [4:0]            in_granule,
    output logic                  in_ready,
    input  logic [1:0]            take_toggle,
    output logic [1:0]            fill_toggle,
    output logic [1:0][127:0]     entry_cipher,
    output logic [1:0][127:0]     entry_tweak,
    output logic [1:0][127:0]     entry_key,
    output logic [1:0][12:0]      entry_tag
);

    // Multiply by alpha to the power j, for j below 32
    function automatic logic [127:0] tweak_power(input logic [127:0] tweak, input logic [4:0] power);
        logic [158:0] shifted;
        logic [30:0]  overflow;
        logic [37:0]  folded;
        shifted     = {31'd0, tweak} << power;
        overflow    = shifted[158:128];
        folded      = {7'd0, overflow} ^ {6'd0, overflow, 1'b0} ^ {5'd0, overflow, 2'b0} ^ {overflow, 7'd0};
        tweak_power = shifted[127:0] ^ {90'd0, folded};
    endfunction

    logic         accept;
    logic         last_beat;
    logic [1:0]   beat_count;
    logic         write_index;
    logic [1:0]   fill_next;
    logic         write_next;
    logic [127:0] tweak_j;
    logic [1:0]   write_enable;

    assign accept    = in_valid && in_ready;
    assign last_beat = accept && !in_first && (beat_count == 2'd2);

    // Count beats of the entry being filled
    always_ff @(posedge clk_pkt) begin
        if (!rst_pkt_n)
            beat_count <= 2'd0;
        else if (accept && in_first)
            beat_count <= 2'd1;
        else if (last_beat)
            beat_count <= 2'd0;
        else if (accept)
            beat_count <= beat_count + 2'd1;
    end

    // Close an entry on its third beat
    always_comb begin
        fill_next = fill_toggle;
        fill_next[write_index] = fill_toggle[write_index] ^ last_beat;
        write_next = write_index ^ last_beat;
    end

    always_ff @(posedge clk_pkt) begin
        if (!rst_pkt_n) begin
            fill_toggle <= 2'b00;
            write_index <= 1'b0;
        end else begin
            fill_toggle <= fill_next;
            write_index <= write_next;
        end
    end

    // Offer a beat while the next entry is free
    always_ff @(posedge clk_pkt) begin
        if (!rst_pkt_n)
            in_ready <= 1'b0;
        else
            in_ready <= (fill_next[write_next] == take_toggle[write_next]);
    end

    // Multiply the initial tweak as it moves up on the third beat
    assign tweak_j = write_index ? tweak_power(entry_key[1], entry_tag[1][4:0]) : tweak_power(entry_key[0], entry_tag[0][4:0]);

    // Select the entry being filled
    assign write_enable = {accept && write_index, accept && !write_index};

    // Fill the entries
    for (genvar e = 0; e < 2; e++) begin : g_entry
        logic         gated_clk;
        logic [127:0] cipher;
        logic [127:0] tweak;
        logic [127:0] key;
        logic [12:0]  tag;

        xts_icg u_icg (
            .clk        (clk_pkt),
            .enable     (write_enable[e]),
            .test_enable(test_enable),
            .gated_clk  (gated_clk)
        );

        // Shift beats in so that ciphertext, granule tweak and key sit in place after the third
        always_ff @(posedge gated_clk) begin
            key    <= in_data;
            cipher <= tweak;
            if (last_beat)
                tweak <= tweak_j;
            else
                tweak <= key;
        end

        always_ff @(posedge gated_clk) begin
            if (in_first)
                tag <= {in_slot, in_gen, in_granule};
        end

    end

    assign entry_cipher = {g_entry[1].cipher, g_entry[0].cipher};
    assign entry_tweak  = {g_entry[1].tweak, g_entry[0].tweak};
    assign entry_key    = {g_entry[1].key, g_entry[0].key};
    assign entry_tag    = {g_entry[1].tag, g_entry[0].tag};

endmodule

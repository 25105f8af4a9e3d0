// Lane CRC and output registers
module xts_lane_output (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         test_enable,
    input  logic         retire_valid,
    input  logic [127:0] retire_data,
    input  logic [12:0]  retire_tag,
    output logic         retire_ready,
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [15:0]  out_crc,
    output logic [5:0]   out_slot,
    output logic [1:0]   out_gen,
    output logic [4:0]   out_granule,
    input  logic         out_ready
);

    localparam logic [15:0] POLY = 16'h8bb7;

    // Multiply by x modulo G
    function automatic logic [15:0] times_x(input logic [15:0] a);
        times_x = {a[14:0], 1'b0} ^ (a[15] ? POLY : 16'h0000);
    endfunction

    // Find x to the power n modulo G
    function automatic logic [15:0] x_power(input int n);
        logic [15:0] r;
        r = 16'h0001;
        for (int k = 0; k < n; k++)
            r = times_x(r);
        x_power = r;
    endfunction

    // Multiply two residues modulo G
    function automatic logic [15:0] times_residue(input logic [15:0] a, input logic [15:0] b);
        logic [15:0] r;
        r = 16'h0000;
        for (int k = 15; k >= 0; k--)
            r = times_x(r) ^ (b[k] ? a : 16'h0000);
        times_residue = r;
    endfunction

    // Column per data bit: data bit 8i+b is sent as message bit 8i+7-b, MSB first
    function automatic logic [16*128-1:0] crc_columns();
        logic [16*128-1:0] columns;
        logic [15:0]       term;
        for (int i = 0; i < 16; i++) begin
            for (int b = 0; b < 8; b++) begin
                term = x_power(16 + 120 - 8*i + b);
                for (int c = 0; c < 16; c++)
                    columns[128*c + 8*i + b] = term[c];
            end
        end
        crc_columns = columns;
    endfunction

    // Weight of granule j is x to the power 128(31-j)
    function automatic logic [16*32-1:0] weight_table();
        logic [16*32-1:0] table_bits;
        logic [15:0]      step;
        logic [15:0]      weight;
        step   = x_power(128);
        weight = 16'h0001;
        for (int e = 0; e < 32; e++) begin
            table_bits[16*(31-e) +: 16] = weight;
            weight = times_residue(weight, step);
        end
        weight_table = table_bits;
    endfunction

    // Residue of x to the power i+k, spread over output bits
    function automatic logic [16*256-1:0] product_columns();
        logic [16*256-1:0] columns;
        logic [15:0]       term;
        for (int i = 0; i < 16; i++) begin
            for (int k = 0; k < 16; k++) begin
                term = x_power(i + k);
                for (int c = 0; c < 16; c++)
                    columns[256*c + 16*i + k] = term[c];
            end
        end
        product_columns = columns;
    endfunction

    localparam logic [16*128-1:0] CRC_COLUMNS     = crc_columns();
    localparam logic [16*32-1:0]  WEIGHTS         = weight_table();
    localparam logic [16*256-1:0] PRODUCT_COLUMNS = product_columns();

    logic         hold_valid;
    logic [127:0] hold_data;
    logic [15:0]  hold_crc;
    logic [15:0]  hold_weight;
    logic [12:0]  hold_tag;
    logic         hold_load;
    logic         out_load;
    logic [15:0]  granule_crc;
    logic [255:0] partial_products;
    logic [15:0]  weighted_crc;
    logic         hold_clk;
    logic         out_clk;

    // Accept a granule unless both registers are full, so out_ready stays off the loop enable
    assign retire_ready = !hold_valid || !out_valid;
    assign hold_load    = retire_valid && retire_ready;
    assign out_load     = hold_valid && (!out_valid || out_ready);

    // Compute the CRC of the plaintext
    for (genvar c = 0; c < 16; c++) begin : g_crc_bit
        assign granule_crc[c] = ^(retire_data & CRC_COLUMNS[128*c +: 128]);
    end

    // Hold the plaintext, its CRC and its weight
    xts_icg u_hold_icg (
        .clk        (clk_core),
        .enable     (hold_load),
        .test_enable(test_enable),
        .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_data   <= retire_data;
        hold_crc    <= granule_crc;
        hold_weight <= WEIGHTS[16*retire_tag[4:0] +: 16];
        hold_tag    <= retire_tag;
    end

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            hold_valid <= 1'b0;
        else if (hold_load)
            hold_valid <= 1'b1;
        else if (out_load)
            hold_valid <= 1'b0;
    end

    // Weight the CRC by the granule position
    for (genvar i = 0; i < 16; i++) begin : g_product
        assign partial_products[16*i +: 16] = hold_weight & {16{hold_crc[i]}};
    end

    for (genvar c = 0; c < 16; c++) begin : g_weighted_bit
        assign weighted_crc[c] = ^(partial_products & PRODUCT_COLUMNS[256*c +: 256]);
    end

    // Present the granule until out_ready
    xts_icg u_out_icg (
        .clk        (clk_core),
        .enable     (out_load),
        .test_enable(test_enable),
        .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data    <= hold_data;
        out_crc     <= weighted_crc;
        out_slot    <= hold_tag[12:7];
        out_gen     <= hold_tag[6:5];
        out_granule <= hold_tag[4:0];
    end

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            out_valid <= 1'b0;
        else if (!out_valid || out_ready)
            out_valid <= hold_valid;
    end

endmodule

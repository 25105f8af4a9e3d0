// AES InvMixColumns
module xts_aes_inv_mix_columns (
    input  logic [127:0] in_state,
    output logic [127:0] out_state
);

    function automatic logic [7:0] xtime(input logic [7:0] a);
        xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    endfunction

    function automatic logic [7:0] mul09(input logic [7:0] a);
        mul09 = xtime(xtime(xtime(a))) ^ a;
    endfunction

    function automatic logic [7:0] mul0b(input logic [7:0] a);
        mul0b = xtime(xtime(xtime(a))) ^ xtime(a) ^ a;
    endfunction

    function automatic logic [7:0] mul0d(input logic [7:0] a);
        mul0d = xtime(xtime(xtime(a))) ^ xtime(xtime(a)) ^ a;
    endfunction

    function automatic logic [7:0] mul0e(input logic [7:0] a);
        mul0e = xtime(xtime(xtime(a))) ^ xtime(xtime(a)) ^ xtime(a);
    endfunction

    // Unmix each column
    for (genvar c = 0; c < 4; c++) begin : g_column
        logic [7:0] a0;
        logic [7:0] a1;
        logic [7:0] a2;
        logic [7:0] a3;

        assign a0 = in_state[32*c +: 8];
        assign a1 = in_state[32*c + 8 +: 8];
        assign a2 = in_state[32*c + 16 +: 8];
        assign a3 = in_state[32*c + 24 +: 8];

        assign out_state[32*c +: 8]      = mul0e(a0) ^ mul0b(a1) ^ mul0d(a2) ^ mul09(a3);
        assign out_state[32*c + 8 +: 8]  = mul09(a0) ^ mul0e(a1) ^ mul0b(a2) ^ mul0d(a3);
        assign out_state[32*c + 16 +: 8] = mul0d(a0) ^ mul09(a1) ^ mul0e(a2) ^ mul0b(a3);
        assign out_state[32*c + 24 +: 8] = mul0b(a0) ^ mul0d(a1) ^ mul09(a2) ^ mul0e(a3);
    end

endmodule

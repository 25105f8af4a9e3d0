// AES MixColumns
module xts_aes_mix_columns (
    input  logic [127:0] in_state,
    output logic [127:0] out_state
);

    function automatic logic [7:0] xtime(input logic [7:0] a);
        xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    endfunction

    // Mix each column
    for (genvar c = 0; c < 4; c++) begin : g_column
        logic [7:0] a0;
        logic [7:0] a1;
        logic [7:0] a2;
        logic [7:0] a3;

        assign a0 = in_state[32*c +: 8];
        assign a1 = in_state[32*c + 8 +: 8];
        assign a2 = in_state[32*c + 16 +: 8];
        assign a3 = in_state[32*c + 24 +: 8];

        assign out_state[32*c +: 8]      = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
        assign out_state[32*c + 8 +: 8]  = xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0;
        assign out_state[32*c + 16 +: 8] = xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1;
        assign out_state[32*c + 24 +: 8] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
    end

endmodule

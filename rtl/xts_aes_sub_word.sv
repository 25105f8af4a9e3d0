// AES SubWord of a rotated word
module xts_aes_sub_word (
    input  logic [31:0] in_word,
    output logic [31:0] out_word
);

    logic [31:0] rotated;

    // Rotate by one byte
    assign rotated = {in_word[7:0], in_word[31:8]};

    // Substitute each byte
    for (genvar b = 0; b < 4; b++) begin : g_byte
        xts_aes_sbox u_sbox (
            .in_byte (rotated[8*b +: 8]),
            .out_byte(out_word[8*b +: 8])
        );
    end

endmodule

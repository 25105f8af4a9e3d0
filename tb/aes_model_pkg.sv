// Behavioural AES-128, XTS and T10-DIF CRC model
package aes_model_pkg;


    // Multiply in GF(2^8) modulo x^8 + x^4 + x^3 + x + 1
    function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] p;
        logic [7:0] x;
        p = 8'h00;
        x = a;
        for (int i = 0; i < 8; i++) begin
            if (b[i])
                p = p ^ x;
            x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
        end
        return p;
    endfunction

    // Invert in GF(2^8) as a to the power 254, with 0 mapped to 0
    function automatic logic [7:0] gf_inverse(input logic [7:0] a);
        logic [7:0] result;
        logic [7:0] square;
        logic [7:0] exponent;
        exponent = 8'd254;
        result = 8'h01;
        square = a;
        for (int i = 0; i < 8; i++) begin
            if (exponent[i])
                result = gf_mul(result, square);
            square = gf_mul(square, square);
        end
        return result;
    endfunction

    function automatic logic [7:0] rotate_left(input logic [7:0] a, input int n);
        return (a << n) | (a >> (8 - n));
    endfunction

    // Substitute by inverse and affine map
    function automatic logic [7:0] affine(input logic [7:0] a);
        logic [7:0] b;
        b = gf_inverse(a);
        return b ^ rotate_left(b, 1) ^ rotate_left(b, 2) ^ rotate_left(b, 3) ^ rotate_left(b, 4) ^ 8'h63;
    endfunction

    function automatic logic [8*256-1:0] sbox_table(input bit inverse);
        logic [8*256-1:0] table_bits;
        logic [7:0]       value;
        for (int a = 0; a < 256; a++) begin
            value = affine(8'(a));
            if (inverse)
                table_bits[8*value +: 8] = 8'(a);
            else
                table_bits[8*a +: 8] = value;
        end
        return table_bits;
    endfunction

    localparam logic [8*256-1:0] SBOX     = sbox_table(1'b0);
    localparam logic [8*256-1:0] INV_SBOX = sbox_table(1'b1);

    function automatic logic [7:0] sbox(input logic [7:0] a);
        return SBOX[8*a +: 8];
    endfunction

    function automatic logic [7:0] inv_sbox(input logic [7:0] a);
        return INV_SBOX[8*a +: 8];
    endfunction

    // Reverse bytes, so that a value typed as in the standards (byte 0 first) gets byte 0 at [7:0]
    function automatic logic [127:0] typed(input logic [127:0] value);
        logic [127:0] r;
        for (int i = 0; i < 16; i++)
            r[8*i +: 8] = value[8*(15 - i) +: 8];
        return r;
    endfunction

    function automatic logic [7:0] get_byte(input logic [127:0] w, input int i);
        return w[8*i +: 8];
    endfunction

    // Key expansion, all eleven round keys
    function automatic logic [11*128-1:0] round_keys(input logic [127:0] key);
        logic [11*128-1:0] keys;
        logic [31:0] w [44];
        logic [31:0] t;
        logic [7:0]  rcon;
        for (int i = 0; i < 4; i++)
            w[i] = key[32*i +: 32];
        rcon = 8'h01;
        for (int i = 4; i < 44; i++) begin
            t = w[i-1];
            if (i % 4 == 0) begin
                t = {t[7:0], t[31:8]};
                t = {sbox(t[31:24]), sbox(t[23:16]), sbox(t[15:8]), sbox(t[7:0])};
                t[7:0] = t[7:0] ^ rcon;
                rcon = gf_mul(rcon, 8'h02);
            end
            w[i] = w[i-4] ^ t;
        end
        for (int i = 0; i < 44; i++)
            keys[32*i +: 32] = w[i];
        return keys;
    endfunction

    function automatic logic [127:0] round_key(input logic [127:0] key, input int r);
        logic [11*128-1:0] keys;
        keys = round_keys(key);
        return keys[128*r +: 128];
    endfunction

    function automatic logic [127:0] shift_rows(input logic [127:0] s, input bit inverse);
        logic [127:0] r;
        for (int c = 0; c < 4; c++)
            for (int row = 0; row < 4; row++)
                if (inverse)
                    r[8*(4*c + row) +: 8] = s[8*(4*((c + 4 - row) % 4) + row) +: 8];
                else
                    r[8*(4*c + row) +: 8] = s[8*(4*((c + row) % 4) + row) +: 8];
        return r;
    endfunction

    function automatic logic [127:0] mix_columns(input logic [127:0] s, input bit inverse);
        logic [127:0] r;
        logic [7:0]   m [4];
        logic [7:0]   a [4];
        if (inverse)
            m = '{8'h0e, 8'h0b, 8'h0d, 8'h09};
        else
            m = '{8'h02, 8'h03, 8'h01, 8'h01};
        for (int c = 0; c < 4; c++) begin
            for (int row = 0; row < 4; row++)
                a[row] = s[8*(4*c + row) +: 8];
            for (int row = 0; row < 4; row++)
                r[8*(4*c + row) +: 8] = gf_mul(m[(4 - row) % 4], a[0]) ^ gf_mul(m[(5 - row) % 4], a[1])
                                      ^ gf_mul(m[(6 - row) % 4], a[2]) ^ gf_mul(m[(7 - row) % 4], a[3]);
        end
        return r;
    endfunction

    function automatic logic [127:0] sub_bytes(input logic [127:0] s, input bit inverse);
        logic [127:0] r;
        for (int i = 0; i < 16; i++)
            r[8*i +: 8] = inverse ? inv_sbox(s[8*i +: 8]) : sbox(s[8*i +: 8]);
        return r;
    endfunction

    // Cipher
    function automatic logic [127:0] encrypt(input logic [127:0] key, input logic [127:0] block);
        logic [127:0]      s;
        logic [11*128-1:0] keys;
        keys = round_keys(key);
        s = block ^ keys[0 +: 128];
        for (int r = 1; r <= 10; r++) begin
            s = shift_rows(sub_bytes(s, 0), 0);
            if (r != 10)
                s = mix_columns(s, 0);
            s = s ^ keys[128*r +: 128];
        end
        return s;
    endfunction

    // Inverse cipher
    function automatic logic [127:0] decrypt(input logic [127:0] key, input logic [127:0] block);
        logic [127:0]      s;
        logic [11*128-1:0] keys;
        keys = round_keys(key);
        s = block ^ keys[1280 +: 128];
        for (int r = 9; r >= 0; r--) begin
            s = sub_bytes(shift_rows(s, 1), 1);
            s = s ^ keys[128*r +: 128];
            if (r != 0)
                s = mix_columns(s, 1);
        end
        return s;
    endfunction

    // Granule tweak T0 times alpha to the power j
    function automatic logic [127:0] tweak_of(input logic [127:0] t0, input int j);
        logic [127:0] t;
        t = t0;
        for (int i = 0; i < j; i++)
            t = {t[126:0], 1'b0} ^ (t[127] ? 128'h87 : 128'h0);
        return t;
    endfunction

    function automatic logic [127:0] xts_decrypt(input logic [127:0] key, input logic [127:0] t0, input int j,
                                                 input logic [127:0] cipher);
        logic [127:0] t;
        t = tweak_of(t0, j);
        return decrypt(key, cipher ^ t) ^ t;
    endfunction

    function automatic logic [127:0] xts_encrypt(input logic [127:0] key, input logic [127:0] t0, input int j,
                                                 input logic [127:0] plain);
        logic [127:0] t;
        t = tweak_of(t0, j);
        return encrypt(key, plain ^ t) ^ t;
    endfunction

    // T10-DIF CRC-16, one byte MSB first
    function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
        logic [15:0] c;
        c = crc;
        for (int b = 7; b >= 0; b--) begin
            if (c[15] ^ data[b])
                c = {c[14:0], 1'b0} ^ 16'h8bb7;
            else
                c = {c[14:0], 1'b0};
        end
        return c;
    endfunction

    function automatic logic [15:0] crc_block(input logic [15:0] crc, input logic [127:0] data);
        logic [15:0] c;
        c = crc;
        for (int i = 0; i < 16; i++)
            c = crc_byte(c, data[8*i +: 8]);
        return c;
    endfunction

    // Lane CRC term, the granule's CRC carried over the rest of its sector
    function automatic logic [15:0] crc_term(input logic [127:0] plain, input int j);
        logic [15:0] c;
        c = crc_block(16'h0000, plain);
        for (int g = j + 1; g < 32; g++)
            c = crc_block(c, 128'h0);
        return c;
    endfunction

endpackage

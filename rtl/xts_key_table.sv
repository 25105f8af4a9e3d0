// Key table
module xts_key_table (
    input  logic         clk_pkt,
    input  logic         pkt_rst_n,

    input  logic         write_valid,
    input  logic [5:0]   write_index,
    input  logic [255:0] write_word,

    input  logic         job_valid,
    input  logic [5:0]   job_index,
    output logic         job_return,

    input  logic         context_valid,
    output logic         context_grant,
    input  logic [5:0]   context_index,
    output logic         context_return,

    output logic [255:0] read_data
);

    logic       enable;
    logic [5:0] address;

    // Arbitrate the single port
    assign context_grant = context_valid && !write_valid && !job_valid;
    assign enable        = write_valid || job_valid || context_valid;

    always_comb begin
        address = context_index;
        if (write_valid)
            address = write_index;
        else if (job_valid)
            address = job_index;
    end

    // Route read data back
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            job_return     <= 1'b0;
            context_return <= 1'b0;
        end else begin
            job_return     <= job_valid;
            context_return <= context_grant;
        end
    end

    xts_sram_64x256 u_sram (
        .clk   (clk_pkt),
        .enable(enable),
        .write (write_valid),
        .addr  (address),
        .wdata (write_word),
        .rdata (read_data)
    );

endmodule

// Granule queue
module xts_granule_queue #(
    parameter int ROWS = 16
) (
    input  logic         clk_pkt,
    input  logic         pkt_rst_n,
    input  logic         scan_en,

    input  logic [1:0]   row_valid,
    output logic         row_ready,
    input  logic [11:0]  row_slot,
    input  logic [3:0]   row_gen,
    input  logic [9:0]   row_granule,
    input  logic [255:0] row_data,

    input  logic         single_valid,
    output logic         single_ready,
    input  logic [5:0]   single_slot,
    input  logic [1:0]   single_gen,
    input  logic [4:0]   single_granule,
    input  logic [127:0] single_data,

    output logic [1:0]   head_valid,
    input  logic [1:0]   head_take,
    output logic [11:0]  head_slot,
    output logic [3:0]   head_gen,
    output logic [9:0]   head_granule,
    output logic [255:0] head_data,
    output logic [1:0]   next_valid,
    output logic [11:0]  next_slot,
    output logic [3:0]   next_gen,

    output logic         empty
);

    localparam int PW = $clog2(ROWS);

    logic [1:0]    live    [ROWS];
    logic [11:0]   slot    [ROWS];
    logic [3:0]    gen     [ROWS];
    logic [9:0]    granule [ROWS];
    logic [255:0]  data    [ROWS];
    logic [ROWS-1:0] row_clk;

    logic [PW-1:0] head;
    logic [PW-1:0] tail;
    logic [PW:0]   count;
    logic          full;
    logic          push;
    logic          pop;
    logic [1:0]    remaining;

    // Write one row a cycle, fragments first
    assign full         = count == (PW+1)'(ROWS);
    assign single_ready = !full;
    assign row_ready    = !full && !single_valid;
    assign push         = (single_valid && single_ready) || (row_valid != 2'b00 && row_ready);

    // Read the head row
    assign head_valid   = (count != '0) ? live[head] : 2'b00;
    assign head_slot    = slot[head];
    assign head_gen     = gen[head];
    assign head_granule = granule[head];
    assign head_data    = data[head];
    assign next_valid   = (count > (PW+1)'(1)) ? live[head + PW'(1)] : 2'b00;
    assign next_slot    = slot[head + PW'(1)];
    assign next_gen     = gen[head + PW'(1)];
    assign remaining    = head_valid & ~head_take;
    assign pop          = count != '0 && remaining == 2'b00;
    assign empty        = count == '0;

    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            head  <= '0;
            tail  <= '0;
            count <= '0;
            for (int r = 0; r < ROWS; r++)
                live[r] <= '0;
        end else begin
            if (push) begin
                tail       <= tail + PW'(1);
                live[tail] <= single_valid ? 2'b01 : row_valid;
            end
            if (pop)
                head <= head + PW'(1);
            else if (count != '0)
                live[head] <= remaining;
            count <= count + (PW+1)'(push) - (PW+1)'(pop);
        end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
        xts_icg u_gate (
            .clk        (clk_pkt),
            .enable     (push && tail == PW'(r)),
            .test_enable(scan_en),
            .gated_clk  (row_clk[r])
        );

        logic [11:0]  slot_q;
        logic [3:0]   gen_q;
        logic [9:0]   granule_q;
        logic [255:0] data_q;

        always_ff @(posedge row_clk[r]) begin
            slot_q[11:6]     <= row_slot[11:6];
            gen_q[3:2]       <= row_gen[3:2];
            granule_q[9:5]   <= row_granule[9:5];
            data_q[255:128]  <= row_data[255:128];
            slot_q[5:0]      <= single_valid ? single_slot : row_slot[5:0];
            gen_q[1:0]       <= single_valid ? single_gen : row_gen[1:0];
            granule_q[4:0]   <= single_valid ? single_granule : row_granule[4:0];
            data_q[127:0]    <= single_valid ? single_data : row_data[127:0];
        end

        assign slot[r]    = slot_q;
        assign gen[r]     = gen_q;
        assign granule[r] = granule_q;
        assign data[r]    = data_q;
    end

endmodule

// Slot table
module xts_slot_table #(
    parameter int NUM_SLOTS = 32
) (
    input  logic                   clk_pkt,
    input  logic                   pkt_rst_n,
    input  logic [2*NUM_SLOTS-1:0] slot_gen,

    input  logic                   t0_valid,
    output logic                   t0_grant,
    input  logic [5:0]             t0_slot,
    input  logic [1:0]             t0_gen,
    input  logic [127:0]           t0_data,

    input  logic                   alloc_valid,
    output logic                   alloc_grant,
    input  logic [5:0]             alloc_slot,
    input  logic [231:0]           alloc_word,

    input  logic                   guard_valid,
    output logic                   guard_grant,
    input  logic [5:0]             guard_slot,
    input  logic [1:0]             guard_gen,
    input  logic [15:0]            guard,

    input  logic                   history_valid,
    output logic                   history_grant,
    input  logic [5:0]             history_slot,
    output logic                   history_return,

    input  logic                   record_valid,
    output logic                   record_grant,
    input  logic [5:0]             record_slot,
    output logic                   record_return,

    input  logic                   context_valid,
    output logic                   context_grant,
    input  logic [5:0]             context_slot,
    output logic                   context_return,

    output logic [231:0]           read_data
);

    logic         rmw_pending;
    logic         rmw_guard;
    logic [5:0]   rmw_slot;
    logic [1:0]   rmw_gen;
    logic [127:0] rmw_value;
    logic         rmw_current;
    logic [231:0] merged;
    logic [255:0] sram_data;

    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [231:0] write_data;

    // Arbitrate the single port
    // The second half of a read-modify-write goes first, so no other access to
    // the word can come between its read and its write.
    assign t0_grant      = t0_valid && !rmw_pending;
    assign alloc_grant   = alloc_valid && !rmw_pending && !t0_valid;
    assign guard_grant   = guard_valid && !rmw_pending && !t0_valid && !alloc_valid;
    assign history_grant = history_valid && !rmw_pending && !t0_valid && !alloc_valid && !guard_valid;
    assign record_grant  = record_valid && !rmw_pending && !t0_valid && !alloc_valid && !guard_valid && !history_valid;
    assign context_grant = context_valid && !rmw_pending && !t0_valid && !alloc_valid && !guard_valid && !history_valid
                           && !record_valid;

    // Drop the unused top of the word
    assign read_data = sram_data[231:0];

    // Merge the field into the word just read
    assign rmw_current = slot_gen[2*rmw_slot +: 2] == rmw_gen;

    always_comb begin
        merged = read_data;
        if (rmw_guard)
            merged[231:216] = rmw_value[15:0];
        else
            merged[127:0] = rmw_value;
    end

    always_comb begin
        enable     = 1'b1;
        write      = 1'b0;
        address    = context_slot;
        write_data = alloc_word;
        if (rmw_pending) begin
            enable     = rmw_current;
            write      = 1'b1;
            address    = rmw_slot;
            write_data = merged;
        end else if (t0_valid) begin
            address = t0_slot;
        end else if (alloc_valid) begin
            write   = 1'b1;
            address = alloc_slot;
        end else if (guard_valid) begin
            address = guard_slot;
        end else if (history_valid) begin
            address = history_slot;
        end else if (record_valid) begin
            address = record_slot;
        end else begin
            enable = context_valid;
        end
    end

    // Hold the read-modify-write
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n)
            rmw_pending <= 1'b0;
        else
            rmw_pending <= t0_grant || guard_grant;
    end

    always_ff @(posedge clk_pkt) begin
        if (t0_grant || guard_grant) begin
            rmw_guard <= !t0_grant;
            rmw_slot  <= t0_grant ? t0_slot : guard_slot;
            rmw_gen   <= t0_grant ? t0_gen : guard_gen;
            rmw_value <= t0_grant ? t0_data : {112'd0, guard};
        end
    end

    // Route read data back
    always_ff @(posedge clk_pkt) begin
        if (!pkt_rst_n) begin
            history_return <= 1'b0;
            record_return  <= 1'b0;
            context_return <= 1'b0;
        end else begin
            history_return <= history_grant;
            record_return  <= record_grant;
            context_return <= context_grant;
        end
    end

    xts_sram_64x256 u_sram (
        .clk  (clk_pkt),
        .enable(enable),
        .write(write),
        .addr (address),
        .wdata({24'd0, write_data}),
        .rdata(sram_data)
    );

endmodule

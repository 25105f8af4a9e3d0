// Slow-clock edge tracker
module xts_phase #(
    parameter int RATIO = 2
) (
    input  logic fast_clk,
    input  logic fast_rst_n,
    input  logic slow_clk,
    input  logic slow_rst_n,
    output logic slow_edge_next
);

    localparam int CW = (RATIO > 2) ? $clog2(RATIO) : 1;

    logic          slow_toggle;
    logic          fast_seen;
    logic [CW-1:0] count;

    // toggle once per slow cycle
    always_ff @(posedge slow_clk) begin
        if (!slow_rst_n)
            slow_toggle <= 1'b0;
        else
            slow_toggle <= ~slow_toggle;
    end

    // The fast register sees the toggle one fast cycle after each slow edge,
    // so a difference marks the first fast cycle of a slow cycle.
    always_ff @(posedge fast_clk) begin
        if (!fast_rst_n) begin
            fast_seen <= 1'b0;
            count     <= '0;
        end else begin
            fast_seen <= slow_toggle;
            if (slow_toggle != fast_seen)
                count <= CW'(1);
            else
                count <= count + CW'(1);
        end
    end

    assign slow_edge_next = (count == CW'(RATIO - 1)) && (slow_toggle == fast_seen);

`ifndef SYNTHESIS

    // Check the phase against the slow clock
    // Sample the slow clock at falling fast edges, where it never changes. Check only after 2*RATIO
    // fast cycles of regular division out of reset, which skips test mode and divider restarts.
    logic [RATIO-1:0] slow_levels;
    logic             edge_predicted;
    logic             regular;
    int               steady_cycles = 0;

    assign regular = fast_rst_n && slow_rst_n && slow_levels[RATIO-1] == slow_clk && slow_levels[RATIO/2-1] != slow_clk;

    always_ff @(negedge fast_clk) begin
        if (regular && steady_cycles == 2 * RATIO)
            assert (edge_predicted == (slow_clk && !slow_levels[0]))
                else $error("slow_edge_next was %b before a fast edge where the slow clock went from %b to %b",
                            edge_predicted, slow_levels[0], slow_clk);

        if (!regular)
            steady_cycles <= 0;
        else if (steady_cycles < 2 * RATIO)
            steady_cycles <= steady_cycles + 1;
        slow_levels    <= {slow_levels[RATIO-2:0], slow_clk};
        edge_predicted <= slow_edge_next;
    end

`endif

endmodule

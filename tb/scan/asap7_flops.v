// Kit flip-flops for zero-delay netlist runs

// The kit's own models update QN at once from a table primitive, so a flop whose clock passes
// more buffers than its neighbour's samples the neighbour's new value. These update QN with a
// nonblocking assignment instead. scripts/scan_shift compares them with the kit's models first.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= !(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= !D;
endmodule

// the clock dividers' stronger flop
module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= !D;
endmodule

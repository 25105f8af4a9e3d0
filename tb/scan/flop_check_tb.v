// Sequential cell comparison bench
`timescale 1ns / 1ps

module flop_check_tb;

    reg  clock = 1'b0;
    reg  data;
    reg  select;
    reg  shift_in;
    reg  enable;
    wire scan_qn;
    wire plain_qn;
    wire strong_qn;
    wire gated;
    wire gated_strong;
    integer step;

    SDFHx1_ASAP7_75t_R scan_flop (.QN(scan_qn), .D(data), .SE(select), .SI(shift_in), .CLK(clock));
    DFFHQNx1_ASAP7_75t_R plain_flop (.QN(plain_qn), .D(data), .CLK(clock));
    DFFHQNx3_ASAP7_75t_R strong_flop (.QN(strong_qn), .D(data), .CLK(clock));
    ICGx2_ASAP7_75t_R clock_gate (.GCLK(gated), .ENA(enable), .SE(select), .CLK(clock));
    ICGx4_ASAP7_75t_R strong_gate (.GCLK(gated_strong), .ENA(enable), .SE(select), .CLK(clock));

    // Walk every input value twice, printing the outputs in both clock phases
    initial begin
        for (step = 0; step < 32; step = step + 1) begin
            {enable, select, shift_in, data} = step[3:0];
            #5 clock = 1'b1;
            #1 $display("step %0d high QN %b %b %b GCLK %b %b", step, scan_qn, plain_qn, strong_qn, gated, gated_strong);
            #4 clock = 1'b0;
            #1 $display("step %0d low QN %b %b %b GCLK %b %b", step, scan_qn, plain_qn, strong_qn, gated, gated_strong);
        end
        $finish;
    end

endmodule

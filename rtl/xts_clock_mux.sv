// Clock bypass mux
module xts_clock_mux (
    input  logic clk_divided,
    input  logic clk_test,
    input  logic test_mode,
    output logic clk_out
);

    logic functional_mode;

    assign functional_mode = ~test_mode;

    // Instantiate one fixed cell so that the generated clock has a known pin (u_cell/Y).
    AO22x2_ASAP7_75t_R u_cell (
        .A1(clk_divided),
        .A2(functional_mode),
        .B1(clk_test),
        .B2(test_mode),
        .Y (clk_out)
    );

endmodule

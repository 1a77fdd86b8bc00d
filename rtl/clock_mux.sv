// Root clock select between the functional and the test clock
module clock_mux (
    input  logic functional_clk,
    input  logic test_clk,
    input  logic select_test,
    output logic clk_out
);

    logic select_functional;

    // Kit cells, so that synthesis adds no consensus term and a constant select
    // leaves exactly one clock through the mux
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (select_test),
        .Y (select_functional)
    );

    AO22x2_ASAP7_75t_R u_select (
        .A1 (functional_clk),
        .A2 (select_functional),
        .B1 (test_clk),
        .B2 (select_test),
        .Y  (clk_out)
    );

endmodule

// ============================================================================
// frd_clk_or2.sv : clock OR cell joining two gated clocks
// ============================================================================

module frd_clk_or2 (
    input  logic clk0,
    input  logic clk1,
    output logic clk_out
);

    sg13g2_or2_2 u_cell (
        .A (clk0),
        .B (clk1),
        .X (clk_out)
    );

endmodule

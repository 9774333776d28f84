// ============================================================================
// frd_test_clocks.sv : test clock muxes onto clk_a
// ============================================================================

module frd_test_clocks (
    input  logic clk_a,
    input  logic rx_clk,
    input  logic spi_sck,
    input  logic clk_b,
    input  logic tx_clk_launch,
    input  logic test_mode,
    output logic rx_clk_out,
    output logic spi_sck_out,
    output logic clk_b_out,
    output logic tx_clk_launch_out
);

    frd_clk_mux2 u_mux_rx (
        .clk0    (rx_clk),
        .clk1    (clk_a),
        .select  (test_mode),
        .clk_out (rx_clk_out)
    );

    frd_clk_mux2 u_mux_spi (
        .clk0    (spi_sck),
        .clk1    (clk_a),
        .select  (test_mode),
        .clk_out (spi_sck_out)
    );

    frd_clk_mux2 u_mux_b (
        .clk0    (clk_b),
        .clk1    (clk_a),
        .select  (test_mode),
        .clk_out (clk_b_out)
    );

    frd_clk_mux2 u_mux_txl (
        .clk0    (tx_clk_launch),
        .clk1    (clk_a),
        .select  (test_mode),
        .clk_out (tx_clk_launch_out)
    );

endmodule

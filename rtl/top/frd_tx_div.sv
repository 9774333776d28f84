// ============================================================================
// frd_tx_div.sv : TX launch clock and forwarded tx_clk divider
// ============================================================================

module frd_tx_div (
    input  logic clk,
    input  logic rst_n,
    output logic tx_clk_launch,
    output logic tx_clk,
    output logic slot
);

    logic launch_q;
    logic txclk_q;

    // launch_q rises on every second core edge and clocks the TX output
    // registers. txclk_q toggles one core cycle later, in the middle of
    // each two-cycle data window.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_q <= 1'b0;
            txclk_q  <= 1'b0;
        end else begin
            launch_q <= ~launch_q;
            if (launch_q) begin
                txclk_q <= ~txclk_q;
            end
        end
    end

    assign tx_clk_launch = launch_q;
    assign tx_clk        = txclk_q;

    // The cycle that ends on a launch edge
    assign slot = ~launch_q;

    // Edge relation behind the tx_clk constraints
    // The generated clocks assume txclk_q changes only on core edges where
    // launch_q falls.
    logic launch_prev;
    logic txclk_prev;
    logic running;

    always_ff @(posedge clk) begin
        launch_prev <= launch_q;
        txclk_prev  <= txclk_q;
        running     <= rst_n;
        if (running && rst_n && txclk_q != txclk_prev) begin
            assert (launch_prev && !launch_q)
                else $error("frd_tx_div: tx_clk moved off a falling launch edge");
        end
    end

endmodule

// ============================================================================
// frd_clkmux.sv : glitch-free core clock multiplexer
// ============================================================================

module frd_clkmux (
    input  logic clk_a,
    input  logic clk_b,
    input  logic rst_a_n,
    input  logic rst_b_n,
    input  logic select,
    input  logic test_mode,
    output logic clk_out
);

    logic request_a;
    logic request_b;
    logic enable_a;
    logic enable_b;
    logic gate_enable_b;
    logic gated_a;
    logic gated_b;

    // Enable handshake
    // Each side asks for its clock only once the other side's enable has
    // fallen, so the two gates are never open together.
    assign request_a = ~select & ~enable_b;
    assign request_b = select & ~enable_a & ~test_mode;

    frd_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_a (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (request_a),
        .q     (enable_a)
    );

    frd_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_b (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (request_b),
        .q     (enable_b)
    );

    // Gates and join
    assign gate_enable_b = enable_b & ~test_mode;

    frd_clkgate u_gate_a (
        .clk         (clk_a),
        .enable      (enable_a),
        .test_enable (test_mode),
        .gclk        (gated_a)
    );

    frd_clkgate u_gate_b (
        .clk         (clk_b),
        .enable      (gate_enable_b),
        .test_enable (1'b0),
        .gclk        (gated_b)
    );

    // Shift-mode case analysis on the OR rests on this
    always_ff @(posedge clk_a) begin
        if (test_mode) begin
            assert (!gated_b)
                else $error("frd_clkmux: clk_b gate open in test mode");
        end
    end

    frd_clk_or2 u_or (
        .clk0    (gated_a),
        .clk1    (gated_b),
        .clk_out (clk_out)
    );

endmodule

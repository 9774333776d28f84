// ============================================================================
// frd_tone_gen.sv : tone of the new phase
// ============================================================================

module frd_tone_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        start,
    input  logic [3:0]  front_step,
    input  logic [3:0]  back_step,
    input  logic        start_next,
    input  logic [3:0]  front_step_next,
    input  logic [3:0]  back_step_next,
    input  logic [31:0] theta,
    output logic [23:0] tone
);

    logic signed [16:0] x;
    logic signed [16:0] y;

    frd_cordic_rotate u_rotate (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .start           (start),
        .front_step      (front_step),
        .back_step       (back_step),
        .start_next      (start_next),
        .front_step_next (front_step_next),
        .back_step_next  (back_step_next),
        .angle           (theta[31:16]),
        .x               (x),
        .y               (y)
    );

    // Amplitude stays below 2^15, so bits 15:4 carry x >>> 4 whole
    assign tone = {x[15:4], y[15:4]};

endmodule

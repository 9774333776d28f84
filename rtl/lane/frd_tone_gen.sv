// ============================================================================
// frd_tone_gen.sv : tone of the new phase
// ============================================================================

module frd_tone_gen #(
    parameter  int SHARE  = 8,
    localparam int STAGES = (12 + SHARE - 1) / SHARE,
    localparam int STEPS  = 12 / STAGES
) (
    input  logic             clk,
    input  logic [STEPS-1:0] step,
    input  logic [31:0]      theta,
    output logic [23:0]      tone
);

    logic signed [16:0] x;
    logic signed [16:0] y;

    frd_cordic_rotate #(
        .STAGES (STAGES)
    ) u_rotate (
        .clk   (clk),
        .step  (step),
        .angle (theta[31:16]),
        .x     (x),
        .y     (y)
    );

    // Amplitude stays below 2^15, so bits 15:4 carry x >>> 4 whole
    assign tone = {x[15:4], y[15:4]};

endmodule

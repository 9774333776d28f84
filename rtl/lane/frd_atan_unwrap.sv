// ============================================================================
// frd_atan_unwrap.sv : flux angle and wrap count at a ramp reset
// ============================================================================

module frd_atan_unwrap #(
    parameter  int SHARE  = 8,
    localparam int STAGES = (12 + SHARE - 1) / SHARE,
    localparam int STEPS  = 12 / STAGES
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             start,
    input  logic             ramp,
    input  logic [STEPS-1:0] step,
    input  logic             finish,
    input  logic [47:0]      sums,
    input  logic [23:0]      flux_word,
    output logic [23:0]      flux_new
);

    logic        active;
    logic        gate_enable;
    logic        gated_clk;
    logic [15:0] alpha;
    logic [15:0] phase;
    logic [7:0]  wraps;
    logic [15:0] delta;
    logic [17:0] unwrapped;

    // Clock gate, open only for ramp samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (start && ramp) begin
            active <= 1'b1;
        end else if (finish) begin
            active <= 1'b0;
        end
    end

    assign gate_enable = (start && ramp) || active;

    frd_clkgate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gclk        (gated_clk)
    );

    // Arctangent of the sums as read
    frd_cordic_vector #(
        .STAGES (STAGES)
    ) u_vector (
        .clk   (gated_clk),
        .load  (start),
        .step  (step),
        .x_in  (sums[47:24]),
        .y_in  (sums[23:0]),
        .angle (alpha)
    );

    always_ff @(posedge gated_clk) begin
        if (start) begin
            phase <= flux_word[23:8];
            wraps <= flux_word[7:0];
        end
    end

    // Unwrap against the last flux phase
    assign delta     = alpha - phase;
    assign unwrapped = {2'b00, phase} + {{2{delta[15]}}, delta};

    always_ff @(posedge gated_clk) begin
        if (finish) begin
            flux_new[23:8] <= alpha;
            if (unwrapped[17]) begin
                flux_new[7:0] <= wraps - 8'd1;
            end else if (unwrapped[16]) begin
                flux_new[7:0] <= wraps + 8'd1;
            end else begin
                flux_new[7:0] <= wraps;
            end
        end
    end

endmodule

// ============================================================================
// frd_atan_unwrap.sv : flux angle and wrap count at a ramp reset
// ============================================================================

module frd_atan_unwrap (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        ramp,
    input  logic        load,
    input  logic [47:0] sums,
    input  logic [23:0] flux_word,
    output logic [23:0] flux_new
);

    logic [9:0]  stage;
    logic [4:0]  front_step;
    logic [4:0]  back_step;
    logic        capture;
    logic        gate_enable;
    logic        gated_clk;
    logic [15:0] angle;
    logic        turn;
    logic        last_turn;
    logic [15:0] phase;
    logic [7:0]  wraps;
    logic [7:0]  wraps_up;
    logic [7:0]  wraps_down;
    logic [15:0] offset_positive;
    logic [15:0] offset_negative;
    logic [23:0] flux_positive;
    logic [23:0] flux_negative;

    // Steps of a ramp sample, cycles 5 to 14. The unit keeps its own
    // steps, so that its wide selects do not load the lane schedule.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[8:0], load && ramp};
        end
    end

    assign front_step = stage[4:0];
    assign back_step  = stage[9:5];
    assign capture    = stage[1];

    // Clock gate, open only while a ramp sample is in the unit
    assign gate_enable = (load && ramp) || |stage;

    frd_clkgate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gclk        (gated_clk)
    );

    // Arctangent of the sums as read
    frd_cordic_vector u_vector (
        .clk        (gated_clk),
        .load       (load),
        .front_step (front_step),
        .back_step  (back_step),
        .x_in       (sums[47:24]),
        .y_in       (sums[23:0]),
        .angle      (angle),
        .turn       (turn),
        .last_turn  (last_turn)
    );

    always_ff @(posedge gated_clk) begin
        if (capture) begin
            phase      <= flux_word[23:8];
            wraps      <= flux_word[7:0];
            wraps_up   <= flux_word[7:0] + 8'd1;
            wraps_down <= flux_word[7:0] - 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Unwrap against the last flux phase
    // ------------------------------------------------------------------------

    // Both outcomes of the last iteration are unwrapped while it runs, and
    // its sign picks one. Iterations 10 and 11 add -15, -5, 5 or 15 to the
    // angle after iteration 9.
    assign offset_negative = turn ? -16'd15 : 16'd5;
    assign offset_positive = turn ? -16'd5 : 16'd15;

    function automatic logic [23:0] unwrap(
        input logic [15:0] alpha,
        input logic [15:0] phase_old,
        input logic [7:0]  wraps_old,
        input logic [7:0]  wraps_more,
        input logic [7:0]  wraps_less
    );
        logic [16:0] difference;
        logic        below;
        logic        half;
        // The unwrapped phase passes 65536 when alpha is below the old
        // phase and their difference is a positive half turn or less, and
        // passes 0 when alpha is above it and the difference is negative.
        difference = {1'b0, alpha} - {1'b0, phase_old};
        below      = difference[16];
        half       = difference[15];
        if (below && !half) begin
            unwrap = {alpha, wraps_more};
        end else if (half && !below) begin
            unwrap = {alpha, wraps_less};
        end else begin
            unwrap = {alpha, wraps_old};
        end
    endfunction

    assign flux_negative = unwrap(angle + offset_negative, phase, wraps, wraps_up, wraps_down);
    assign flux_positive = unwrap(angle + offset_positive, phase, wraps, wraps_up, wraps_down);

    always_ff @(posedge gated_clk) begin
        if (back_step[4]) begin
            flux_new <= last_turn ? flux_negative : flux_positive;
        end
    end

endmodule

// ============================================================================
// frd_track_filter.sv : frequency offset and next tone phase
// ============================================================================

module frd_track_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               word_valid,
    input  logic               sum_load,
    input  logic               state_valid,
    input  logic               error_load,
    input  logic               result_load,
    input  logic [31:0]        theta,
    input  logic [31:0]        df,
    input  logic signed [15:0] a1,
    input  logic signed [15:0] b1,
    input  logic signed [15:0] ramp_cos,
    input  logic signed [15:0] ramp_sin,
    input  logic [31:0]        f0,
    input  logic signed [15:0] error,
    input  logic [7:0]         kf,
    output logic [31:0]        theta_new,
    output logic [31:0]        df_new
);

    logic signed [8:0]  cos_byte_low;
    logic signed [8:0]  cos_byte_high;
    logic signed [8:0]  sin_byte_low;
    logic signed [8:0]  sin_byte_high;
    logic signed [24:0] cos_low;
    logic signed [24:0] cos_high;
    logic signed [24:0] sin_low;
    logic signed [24:0] sin_high;
    logic signed [32:0] harmonic_sum;
    logic signed [16:0] harmonic;
    logic [31:0]        word_hold;
    logic [31:0]        phase_sum;
    logic [31:0]        phase_start;
    logic [31:0]        df_hold;
    logic signed [24:0] product;
    logic signed [23:0] correction;
    logic signed [8:0]  gain;
    logic               state_enable;
    logic               state_clk;

    // Words of this visit. The capture registers sit by the SRAMs, so each
    // word is copied before it is added. word_hold takes the tone phase and
    // then the base frequency.
    always_ff @(posedge clk) begin
        if (word_valid) begin
            word_hold <= theta;
            df_hold   <= df;
        end
        if (sum_load) begin
            phase_sum <= word_hold + df_hold;
        end
        if (state_valid) begin
            word_hold <= f0;
        end
        if (error_load) begin
            phase_start <= phase_sum + word_hold;
        end
    end

    // Harmonic partial products, split by byte of the ramp value so that
    // no cycle holds a whole 16x16 product
    assign cos_byte_low  = {1'b0, ramp_cos[7:0]};
    assign cos_byte_high = {ramp_cos[15], ramp_cos[15:8]};
    assign sin_byte_low  = {1'b0, ramp_sin[7:0]};
    assign sin_byte_high = {ramp_sin[15], ramp_sin[15:8]};

    // The gate also opens in reset, so that a reset without a falling edge
    // still gets a clock edge in simulation. sin_low stays on the lane
    // clock, because its path from coef_word had less than 0.3 ns of setup
    // slack in release 1.2, and a gate on one end would split their clocks.
    // The words, correction and results of this unit stay ungated for the
    // same reason, in a chain of such paths that starts at the mixer's
    // scaled, which loads every cycle.
    assign state_enable = state_valid | ~rst_n;

    frd_clkgate u_gate_state (
        .clk         (clk),
        .enable      (state_enable),
        .test_enable (test_mode),
        .gclk        (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (state_valid) begin
            cos_low  <= a1 * cos_byte_low;
            cos_high <= a1 * cos_byte_high;
            sin_high <= b1 * sin_byte_high;
        end
    end

    always_ff @(posedge clk) begin
        if (state_valid) begin
            sin_low <= b1 * sin_byte_low;
        end
    end

    // Harmonic prediction
    assign harmonic_sum = 33'(cos_low) + 33'(sin_low) + ((33'(cos_high) + 33'(sin_high)) <<< 8);

    always_ff @(posedge clk) begin
        harmonic <= harmonic_sum[31:15];
    end

    // Error correction
    assign gain    = {1'b0, kf};
    assign product = error * gain;

    always_ff @(posedge clk) begin
        if (error_load) begin
            correction <= product[23:0];
        end
    end

    // New offset and phase
    always_ff @(posedge clk) begin
        if (result_load) begin
            theta_new <= phase_start + {{5{harmonic[16]}}, harmonic, 10'd0} + {{8{correction[23]}}, correction};
            df_new    <= df_hold + {{8{correction[23]}}, correction};
        end
    end

endmodule

// ============================================================================
// frd_mixer_pd.sv : sample register, mixer and phase detector
// ============================================================================

module frd_mixer_pd (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               sample_load,
    input  logic [23:0]        sample,
    input  logic signed [7:0]  eta_i,
    input  logic signed [7:0]  eta_q,
    output logic signed [15:0] error
);

    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [19:0] product_i;
    logic signed [19:0] product_q;
    logic signed [20:0] mix;
    logic signed [16:0] scaled;
    logic               sample_enable;
    logic               sample_clk;

    // Sample register, gated by the load itself, because sample_load is the
    // lane's smp_valid port and no lane flop knows of it a cycle ahead. The
    // gate also opens in reset, so that a reset without a falling edge still
    // gets a clock edge in simulation.
    assign sample_enable = sample_load | ~rst_n;

    frd_clkgate u_gate_sample (
        .clk         (clk),
        .enable      (sample_enable),
        .test_enable (test_mode),
        .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        if (sample_load) begin
            sample_i <= sample[23:12];
            sample_q <= sample[11:0];
        end
    end

    // Mixer
    assign product_i = sample_i * eta_q;
    assign product_q = sample_q * eta_i;

    assign mix       = product_i + product_q;

    always_ff @(posedge clk) begin
        scaled <= mix[20:4];
    end

    // Phase detector. The error is valid in the cycle after the product,
    // and its users register it there.
    always_comb begin
        if (scaled[16] != scaled[15]) begin
            error = scaled[16] ? 16'sh8000 : 16'sh7fff;
        end else begin
            error = scaled[15:0];
        end
    end

endmodule

// ============================================================================
// frd_mixer_pd.sv : sample register, mixer and phase detector
// ============================================================================

module frd_mixer_pd (
    input  logic               clk,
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

    // Sample register
    always_ff @(posedge clk) begin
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

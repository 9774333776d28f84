// ============================================================================
// frd_tx_out.sv : TX output registers and scan output select
// ============================================================================

module frd_tx_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        slot_valid,
    input  logic        slot_first,
    input  logic [23:0] slot_data,
    input  logic [1:0]  flux_bits,
    input  logic        test_mode,
    input  logic [19:0] scan_out,
    output logic [23:0] tx_tone,
    output logic        tx_frame,
    output logic [1:0]  tx_flux
);

    logic [23:0] tone_q;
    logic        frame_q;
    logic [1:0]  flux_q;

    // Launch registers, clocked by tx_clk_launch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_q  <= '0;
            frame_q <= 1'b0;
            flux_q  <= '0;
        end else begin
            tone_q  <= slot_valid ? slot_data : 24'd0;
            frame_q <= slot_valid & slot_first;
            flux_q  <= flux_bits;
        end
    end

    // Scan chains leave on tx_tone[19:0] in test mode
    assign tx_tone  = test_mode ? {tone_q[23:20], scan_out} : tone_q;
    assign tx_frame = frame_q;
    assign tx_flux  = flux_q;

endmodule

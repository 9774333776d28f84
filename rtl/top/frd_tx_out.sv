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
    input  logic        scan_en,
    input  logic [19:0] scan_out,
    output logic [23:0] tx_tone,
    output logic        tx_frame,
    output logic [1:0]  tx_flux
);

    logic [23:0] tone_next;
    logic [23:0] tone_q;
    logic        frame_q;
    logic [1:0]  flux_q;

    assign tone_next = slot_valid ? slot_data : 24'd0;

    // Launch registers, clocked by tx_clk_launch
    // The scan output select sits in front of the registers, so every TX
    // pad is driven straight from its register. While scan_en is 1 the low
    // 20 registers shift out the 20 chains as their last stage, and with
    // scan_en at 0 they capture the tone like any other scan register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_q  <= '0;
            frame_q <= 1'b0;
            flux_q  <= '0;
        end else begin
            tone_q  <= {tone_next[23:20], scan_en ? scan_out : tone_next[19:0]};
            frame_q <= slot_valid & slot_first;
            flux_q  <= flux_bits;
        end
    end

    assign tx_tone  = tone_q;
    assign tx_frame = frame_q;
    assign tx_flux  = flux_q;

endmodule

// ============================================================================
// frd_ramp_phase.sv : frame ramp phase and its cosine and sine
// ============================================================================

module frd_ramp_phase (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               advance,
    input  logic               advance_next,
    input  logic               restart,
    input  logic [15:0]        ramp_step,
    input  logic               load,
    output logic signed [15:0] ramp_cos,
    output logic signed [15:0] ramp_sin
);

    logic [15:0] rho;
    logic [5:0]  index;
    logic        gate_frame;
    logic        frame_enable;
    logic        frame_clk;
    logic        table_enable;
    logic        table_clk;

    function automatic logic [15:0] quarter(input logic [4:0] j);
        case (j)
            5'd0:    quarter = 16'd0;
            5'd1:    quarter = 16'd3212;
            5'd2:    quarter = 16'd6393;
            5'd3:    quarter = 16'd9512;
            5'd4:    quarter = 16'd12539;
            5'd5:    quarter = 16'd15446;
            5'd6:    quarter = 16'd18204;
            5'd7:    quarter = 16'd20787;
            5'd8:    quarter = 16'd23170;
            5'd9:    quarter = 16'd25329;
            5'd10:   quarter = 16'd27245;
            5'd11:   quarter = 16'd28898;
            5'd12:   quarter = 16'd30273;
            5'd13:   quarter = 16'd31356;
            5'd14:   quarter = 16'd32137;
            5'd15:   quarter = 16'd32609;
            default: quarter = 16'd32767;
        endcase
    endfunction

    function automatic logic [15:0] sine64(input logic [5:0] k);
        logic [4:0]  j;
        logic [15:0] magnitude;
        j         = k[4] ? 5'd16 - {1'b0, k[3:0]} : {1'b0, k[3:0]};
        magnitude = quarter(j);
        sine64    = k[5] ? -magnitude : magnitude;
    endfunction

    // Frame gate. advance_next is advance one cycle early, so the
    // registered copy is open in exactly the cycles of advance. Both gates
    // also open in reset, so that a reset without a falling edge still gets
    // a clock edge in simulation.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_frame <= 1'b0;
        end else begin
            gate_frame <= advance_next;
        end
    end

    assign frame_enable = gate_frame | ~rst_n;

    frd_clkgate u_gate_frame (
        .clk         (clk),
        .enable      (frame_enable),
        .test_enable (test_mode),
        .gclk        (frame_clk)
    );

    // Ramp phase
    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            rho <= '0;
        end else if (advance) begin
            rho <= restart ? 16'd0 : rho + ramp_step;
        end
    end

    // Table values of this sample
    assign index = rho[15:10];

    assign table_enable = load | ~rst_n;

    frd_clkgate u_gate_table (
        .clk         (clk),
        .enable      (table_enable),
        .test_enable (test_mode),
        .gclk        (table_clk)
    );

    always_ff @(posedge table_clk) begin
        if (load) begin
            ramp_cos <= sine64(index + 6'd16);
            ramp_sin <= sine64(index);
        end
    end

endmodule

// ============================================================================
// frd_cordic_vector.sv : iterative vectoring CORDIC for the flux angle
// ============================================================================

module frd_cordic_vector #(
    parameter int STAGES = 2
) (
    input  logic                 clk,
    input  logic                 load,
    input  logic [12/STAGES-1:0] step,
    input  logic signed [23:0]   x_in,
    input  logic signed [23:0]   y_in,
    output logic [15:0]          angle
);

    localparam int STEPS = 12 / STAGES;

    function automatic logic [15:0] arctangent(input int i);
        case (i)
            0:       arctangent = 16'd8192;
            1:       arctangent = 16'd4836;
            2:       arctangent = 16'd2555;
            3:       arctangent = 16'd1297;
            4:       arctangent = 16'd651;
            5:       arctangent = 16'd326;
            6:       arctangent = 16'd163;
            7:       arctangent = 16'd81;
            8:       arctangent = 16'd41;
            9:       arctangent = 16'd20;
            10:      arctangent = 16'd10;
            default: arctangent = 16'd5;
        endcase
    endfunction

    logic signed [25:0] x;
    logic signed [25:0] y;
    logic signed [25:0] x_chain [STAGES+1];
    logic signed [25:0] y_chain [STAGES+1];
    logic [15:0]        z_chain [STAGES+1];
    logic signed [25:0] x_start;
    logic signed [25:0] y_start;

    // Half turn for the left half-plane
    assign x_start = x_in[23] ? -26'(x_in) : 26'(x_in);
    assign y_start = x_in[23] ? -26'(y_in) : 26'(y_in);

    assign x_chain[0] = x;
    assign y_chain[0] = y;
    assign z_chain[0] = angle;

    // Iterations of this cycle
    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        logic signed [25:0] x_shifted [STEPS];
        logic signed [25:0] y_shifted [STEPS];
        logic signed [25:0] x_term;
        logic signed [25:0] y_term;
        logic [15:0]        angle_term;

        for (genvar t = 0; t < STEPS; t++) begin : g_shift
            assign x_shifted[t] = x_chain[s] >>> (t * STAGES + s);
            assign y_shifted[t] = y_chain[s] >>> (t * STAGES + s);
        end

        always_comb begin
            x_term     = '0;
            y_term     = '0;
            angle_term = '0;
            for (int t = 0; t < STEPS; t++) begin
                x_term     = x_term | (x_shifted[t] & {26{step[t]}});
                y_term     = y_term | (y_shifted[t] & {26{step[t]}});
                angle_term = angle_term | (arctangent(t * STAGES + s) & {16{step[t]}});
            end
        end

        assign x_chain[s+1] = y_chain[s][25] ? x_chain[s] - y_term : x_chain[s] + y_term;
        assign y_chain[s+1] = y_chain[s][25] ? y_chain[s] + x_term : y_chain[s] - x_term;
        assign z_chain[s+1] = y_chain[s][25] ? z_chain[s] - angle_term : z_chain[s] + angle_term;
    end

    // With no step selected every term is zero and the registers hold
    always_ff @(posedge clk) begin
        if (load) begin
            x     <= x_start;
            y     <= y_start;
            angle <= {x_in[23], 15'd0};
        end else begin
            x     <= x_chain[STAGES];
            y     <= y_chain[STAGES];
            angle <= z_chain[STAGES];
        end
    end

endmodule

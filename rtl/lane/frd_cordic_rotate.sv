// ============================================================================
// frd_cordic_rotate.sv : iterative rotation CORDIC for the tone
// ============================================================================

module frd_cordic_rotate #(
    parameter int STAGES = 2
) (
    input  logic                     clk,
    input  logic [12/STAGES-1:0]     step,
    input  logic [15:0]              angle,
    output logic signed [16:0]       x,
    output logic signed [16:0]       y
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

    logic signed [15:0] residual;
    logic [1:0]         quadrant;
    logic signed [16:0] start_x;
    logic signed [16:0] start_y;
    logic signed [15:0] start_residual;
    logic signed [16:0] x_chain [STAGES+1];
    logic signed [16:0] y_chain [STAGES+1];
    logic signed [15:0] r_chain [STAGES+1];

    // Quadrant and start vector
    assign quadrant       = angle[15:14] + {1'b0, angle[13]};
    assign start_residual = {{2{angle[13]}}, angle[13:0]};

    always_comb begin
        case (quadrant)
            2'd0:    begin start_x =  17'sd19429; start_y =  17'sd0;     end
            2'd1:    begin start_x =  17'sd0;     start_y =  17'sd19429; end
            2'd2:    begin start_x = -17'sd19429; start_y =  17'sd0;     end
            default: begin start_x =  17'sd0;     start_y = -17'sd19429; end
        endcase
    end

    assign x_chain[0] = step[0] ? start_x : x;
    assign y_chain[0] = step[0] ? start_y : y;
    assign r_chain[0] = step[0] ? start_residual : residual;

    // Iterations of this cycle
    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        logic signed [16:0] x_shifted [STEPS];
        logic signed [16:0] y_shifted [STEPS];
        logic signed [16:0] x_term;
        logic signed [16:0] y_term;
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
                x_term     = x_term | (x_shifted[t] & {17{step[t]}});
                y_term     = y_term | (y_shifted[t] & {17{step[t]}});
                angle_term = angle_term | (arctangent(t * STAGES + s) & {16{step[t]}});
            end
        end

        assign x_chain[s+1] = r_chain[s][15] ? x_chain[s] + y_term : x_chain[s] - y_term;
        assign y_chain[s+1] = r_chain[s][15] ? y_chain[s] - x_term : y_chain[s] + x_term;
        assign r_chain[s+1] = r_chain[s][15] ? r_chain[s] + angle_term : r_chain[s] - angle_term;
    end

    // With no step selected every term is zero and the registers hold
    always_ff @(posedge clk) begin
        x        <= x_chain[STAGES];
        y        <= y_chain[STAGES];
        residual <= r_chain[STAGES];
    end

endmodule

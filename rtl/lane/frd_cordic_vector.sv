// ============================================================================
// frd_cordic_vector.sv : vectoring CORDIC for the flux angle
// ============================================================================

module frd_cordic_vector (
    input  logic               clk,
    input  logic               load,
    input  logic [4:0]         front_step,
    input  logic [4:0]         back_step,
    input  logic signed [23:0] x_in,
    input  logic signed [23:0] y_in,
    output logic [15:0]        angle,
    output logic               turn,
    output logic               last_turn
);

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

    // One iteration a cycle. The front half takes iterations 0 to 5 and
    // the back half 6 to 10, so each is busy for less than one sample
    // interval and a ramp sample may enter while the last one finishes.
    logic signed [25:0] front_x;
    logic signed [25:0] front_y;
    logic [15:0]        front_z;
    logic signed [25:0] back_x;
    logic signed [25:0] back_y;
    logic [15:0]        back_z;

    logic signed [25:0] x_wide;
    logic signed [25:0] y_wide;
    logic               x_negative;
    logic               y_negative;
    logic               start_turn;
    logic               x_flip;
    logic signed [25:0] start_x;
    logic signed [25:0] start_y_up;
    logic signed [25:0] start_y_down;
    logic signed [25:0] start_y;
    logic [15:0]        start_z;

    logic signed [25:0] front_x_shifted [5];
    logic signed [25:0] front_y_shifted [5];
    logic signed [25:0] front_x_shift;
    logic signed [25:0] front_y_shift;
    logic [15:0]        front_angle;
    logic signed [25:0] front_x_next;
    logic signed [25:0] front_y_next;
    logic [15:0]        front_z_next;

    logic signed [25:0] back_x_shifted [4];
    logic signed [25:0] back_y_shifted [4];
    logic signed [25:0] back_x_shift;
    logic signed [25:0] back_y_shift;
    logic [15:0]        back_angle;
    logic signed [25:0] back_x_next;
    logic signed [25:0] back_y_next;
    logic [15:0]        back_z_next;
    logic signed [25:0] last_y;

    // ------------------------------------------------------------------------
    // Half turn and iteration 0
    // ------------------------------------------------------------------------

    // With x0 = |x| and y0 = +-y after the half turn, iteration 0 gives
    // x1 = |x| + |y| and y1 = y0 + |x| or y0 - |x|. Each is one addition
    // whose operand signs follow from the input sign bits. Both values of
    // y1 are formed, so that the zero test on y only picks one.
    assign x_wide     = 26'(x_in);
    assign y_wide     = 26'(y_in);
    assign x_negative = x_in[23];
    assign y_negative = y_in[23];
    assign start_turn = x_negative ? (!y_negative && y_in != 24'd0) : y_negative;

    assign x_flip = x_negative ^ y_negative;

    assign start_x = (x_wide ^ {26{x_negative}}) + (y_wide ^ {26{y_negative}})
                   + 26'({x_negative & y_negative, x_flip});

    assign start_y_up   = (x_wide ^ {26{x_negative}}) + (y_wide ^ {26{x_negative}})
                        + 26'({x_negative, 1'b0});
    assign start_y_down = x_negative ? x_wide - y_wide : y_wide - x_wide;
    assign start_y      = start_turn ? start_y_up : start_y_down;

    always_comb begin
        case ({x_negative, start_turn})
            2'b00:   start_z = 16'd8192;
            2'b01:   start_z = 16'd57344;
            2'b10:   start_z = 16'd40960;
            default: start_z = 16'd24576;
        endcase
    end

    // ------------------------------------------------------------------------
    // Front half, iterations 1 to 5
    // ------------------------------------------------------------------------

    // Shifts are taken apart from the select, so that they stay arithmetic
    for (genvar k = 0; k < 5; k++) begin : g_front_shift
        assign front_x_shifted[k] = front_x >>> (k + 1);
        assign front_y_shifted[k] = front_y >>> (k + 1);
    end

    always_comb begin
        front_x_shift = '0;
        front_y_shift = '0;
        front_angle   = '0;
        for (int k = 0; k < 5; k++) begin
            front_x_shift = front_x_shift | (front_x_shifted[k] & {26{front_step[k]}});
            front_y_shift = front_y_shift | (front_y_shifted[k] & {26{front_step[k]}});
            front_angle   = front_angle | (arctangent(k + 1) & {16{front_step[k]}});
        end
    end

    assign front_x_next = front_y[25] ? front_x - front_y_shift : front_x + front_y_shift;
    assign front_y_next = front_y[25] ? front_y + front_x_shift : front_y - front_x_shift;
    assign front_z_next = front_y[25] ? front_z - front_angle : front_z + front_angle;

    always_ff @(posedge clk) begin
        if (load) begin
            front_x <= start_x;
            front_y <= start_y;
            front_z <= start_z;
        end else if (|front_step[3:0]) begin
            front_x <= front_x_next;
            front_y <= front_y_next;
            front_z <= front_z_next;
        end
    end

    // ------------------------------------------------------------------------
    // Back half, iterations 6 to 9
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < 4; k++) begin : g_back_shift
        assign back_x_shifted[k] = back_x >>> (k + 6);
        assign back_y_shifted[k] = back_y >>> (k + 6);
    end

    always_comb begin
        back_x_shift = '0;
        back_y_shift = '0;
        back_angle   = '0;
        for (int k = 0; k < 4; k++) begin
            back_x_shift = back_x_shift | (back_x_shifted[k] & {26{back_step[k]}});
            back_y_shift = back_y_shift | (back_y_shifted[k] & {26{back_step[k]}});
            back_angle   = back_angle | (arctangent(k + 6) & {16{back_step[k]}});
        end
    end

    assign back_x_next = back_y[25] ? back_x - back_y_shift : back_x + back_y_shift;
    assign back_y_next = back_y[25] ? back_y + back_x_shift : back_y - back_x_shift;
    assign back_z_next = back_y[25] ? back_z - back_angle : back_z + back_angle;

    // Iteration 5 of the front half writes the back half, so that the
    // hand-over select sits behind the adders and not ahead of them
    always_ff @(posedge clk) begin
        if (front_step[4]) begin
            back_x <= front_x_next;
            back_y <= front_y_next;
            back_z <= front_z_next;
        end else if (|back_step[3:0]) begin
            back_x <= back_x_next;
            back_y <= back_y_next;
            back_z <= back_z_next;
        end
    end

    // ------------------------------------------------------------------------
    // Iterations 10 and 11
    // ------------------------------------------------------------------------

    // Only the sign of y after iteration 10 is needed. The angle of both
    // outcomes is formed outside from z after iteration 9 and the turns.
    assign last_y    = back_y[25] ? back_y + (back_x >>> 10) : back_y - (back_x >>> 10);
    assign angle     = back_z;
    assign turn      = back_y[25];
    assign last_turn = last_y[25];

endmodule

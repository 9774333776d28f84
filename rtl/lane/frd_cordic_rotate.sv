// ============================================================================
// frd_cordic_rotate.sv : rotation CORDIC for the tone
// ============================================================================

module frd_cordic_rotate (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               start,
    input  logic [3:0]         front_step,
    input  logic [3:0]         back_step,
    input  logic               start_next,
    input  logic [3:0]         front_step_next,
    input  logic [3:0]         back_step_next,
    input  logic [15:0]        angle,
    output logic signed [16:0] x,
    output logic signed [16:0] y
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

    // Vector after iterations 0 to 3, from angle[15:13] and the turns of
    // iterations 2 and 3. The residual starts in [-8192, 8191], so
    // iteration 1 always turns against iteration 0.
    function automatic logic [33:0] start_vector(input int index);
        int code;
        int turn0;
        int turn2;
        int turn3;
        int quadrant;
        int x0;
        int y0;
        int x1;
        int y1;
        int x2;
        int y2;
        int x3;
        int y3;
        int x4;
        int y4;
        code     = index / 4;
        turn0    = (code % 2 == 1) ? -1 : 1;
        turn2    = ((index / 2) % 2 == 1) ? 1 : -1;
        turn3    = (index % 2 == 1) ? 1 : -1;
        quadrant = ((code / 2) + (code % 2)) % 4;
        case (quadrant)
            0:       begin x0 =  19429; y0 =  0;     end
            1:       begin x0 =  0;     y0 =  19429; end
            2:       begin x0 = -19429; y0 =  0;     end
            default: begin x0 =  0;     y0 = -19429; end
        endcase
        x1 = x0 - turn0 * y0;
        y1 = y0 + turn0 * x0;
        x2 = x1 + turn0 * (y1 >>> 1);
        y2 = y1 - turn0 * (x1 >>> 1);
        x3 = x2 - turn2 * (y2 >>> 2);
        y3 = y2 + turn2 * (x2 >>> 2);
        x4 = x3 - turn3 * (y3 >>> 3);
        y4 = y3 + turn3 * (x3 >>> 3);
        start_vector = {17'(x4), 17'(y4)};
    endfunction

    // One iteration a cycle after the start. The front half takes the start
    // and iterations 4 to 7, and the back half 8 to 11, so that each is busy
    // for less than one sample interval.
    logic [33:0]        start_table [32];
    logic signed [15:0] residual_start;
    logic               turn0;
    logic signed [15:0] residual_two;
    logic signed [15:0] residual_three_up;
    logic signed [15:0] residual_three_down;
    logic               turn2;
    logic               turn3;
    logic signed [15:0] start_offset;
    logic signed [15:0] residual_four;

    logic signed [16:0] front_x;
    logic signed [16:0] front_y;
    logic signed [15:0] front_residual;
    logic signed [16:0] front_x_shifted [4];
    logic signed [16:0] front_y_shifted [4];
    logic signed [16:0] front_x_shift;
    logic signed [16:0] front_y_shift;
    logic [15:0]        front_angle;
    logic signed [16:0] front_x_next;
    logic signed [16:0] front_y_next;
    logic signed [15:0] front_residual_next;

    logic signed [15:0] back_residual;
    logic signed [16:0] back_x_shifted [4];
    logic signed [16:0] back_y_shifted [4];
    logic signed [16:0] back_x_shift;
    logic signed [16:0] back_y_shift;
    logic [15:0]        back_angle;

    logic               gate_front;
    logic               front_enable;
    logic               front_clk;
    logic               gate_back;
    logic               back_enable;
    logic               back_clk;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // Each half's vector registers load on their own steps. The registered
    // enables take the steps of the next cycle, and both gates also open
    // while the reset is asserted. front_residual and back_residual stay on
    // clk, as each has a path from u_sched.age with under 0.3 ns of slack.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_front <= 1'b0;
            gate_back  <= 1'b0;
        end else begin
            gate_front <= start_next || |front_step_next[2:0];
            gate_back  <= front_step_next[3] || |back_step_next;
        end
    end

    assign front_enable = gate_front | ~rst_n;
    assign back_enable  = gate_back | ~rst_n;

    frd_clkgate u_gate_front (
        .clk         (clk),
        .enable      (front_enable),
        .test_enable (test_mode),
        .gclk        (front_clk)
    );

    frd_clkgate u_gate_back (
        .clk         (clk),
        .enable      (back_enable),
        .test_enable (test_mode),
        .gclk        (back_clk)
    );

    // ------------------------------------------------------------------------
    // Start: iterations 0 to 3
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < 32; k++) begin : g_start
        assign start_table[k] = start_vector(k);
    end

    // The turns of iterations 2 and 3 compare the start residual with fixed
    // thresholds, so both candidates of iteration 3 are formed at once and
    // only the residual after iteration 3 waits for them.
    assign residual_start = {{2{angle[13]}}, angle[13:0]};
    assign turn0          = !angle[13];

    assign residual_two        = turn0 ? residual_start - 16'sd3356 : residual_start + 16'sd3356;
    assign residual_three_up   = turn0 ? residual_start - 16'sd5911 : residual_start + 16'sd801;
    assign residual_three_down = turn0 ? residual_start - 16'sd801 : residual_start + 16'sd5911;

    assign turn2 = !residual_two[15];
    assign turn3 = turn2 ? !residual_three_up[15] : !residual_three_down[15];

    always_comb begin
        start_offset = turn0 ? 16'sd3356 : -16'sd3356;
        start_offset = start_offset + (turn2 ? 16'sd2555 : -16'sd2555);
        start_offset = start_offset + (turn3 ? 16'sd1297 : -16'sd1297);
    end

    assign residual_four = residual_start - start_offset;

    // ------------------------------------------------------------------------
    // Front half, iterations 4 to 7
    // ------------------------------------------------------------------------

    // Shifts are taken apart from the select, so that they stay arithmetic
    for (genvar k = 0; k < 4; k++) begin : g_front_shift
        assign front_x_shifted[k] = front_x >>> (k + 4);
        assign front_y_shifted[k] = front_y >>> (k + 4);
    end

    always_comb begin
        front_x_shift = '0;
        front_y_shift = '0;
        front_angle   = '0;
        for (int k = 0; k < 4; k++) begin
            front_x_shift = front_x_shift | (front_x_shifted[k] & {17{front_step[k]}});
            front_y_shift = front_y_shift | (front_y_shifted[k] & {17{front_step[k]}});
            front_angle   = front_angle | (arctangent(k + 4) & {16{front_step[k]}});
        end
    end

    assign front_x_next        = front_residual[15] ? front_x + front_y_shift : front_x - front_y_shift;
    assign front_y_next        = front_residual[15] ? front_y - front_x_shift : front_y + front_x_shift;
    assign front_residual_next = front_residual[15] ? front_residual + front_angle : front_residual - front_angle;

    always_ff @(posedge front_clk) begin
        if (start) begin
            front_x <= start_table[{angle[15:13], turn2, turn3}][33:17];
            front_y <= start_table[{angle[15:13], turn2, turn3}][16:0];
        end else if (|front_step[2:0]) begin
            front_x <= front_x_next;
            front_y <= front_y_next;
        end
    end

    always_ff @(posedge clk) begin
        if (start)
            front_residual <= residual_four;
        else if (|front_step[2:0])
            front_residual <= front_residual_next;
    end

    // ------------------------------------------------------------------------
    // Back half, iterations 8 to 11
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < 4; k++) begin : g_back_shift
        assign back_x_shifted[k] = x >>> (k + 8);
        assign back_y_shifted[k] = y >>> (k + 8);
    end

    always_comb begin
        back_x_shift = '0;
        back_y_shift = '0;
        back_angle   = '0;
        for (int k = 0; k < 4; k++) begin
            back_x_shift = back_x_shift | (back_x_shifted[k] & {17{back_step[k]}});
            back_y_shift = back_y_shift | (back_y_shifted[k] & {17{back_step[k]}});
            back_angle   = back_angle | (arctangent(k + 8) & {16{back_step[k]}});
        end
    end

    // Iteration 7 of the front half writes the back half, which then holds
    // the tone until the next sample reaches it
    always_ff @(posedge back_clk) begin
        if (front_step[3]) begin
            x <= front_x_next;
            y <= front_y_next;
        end else if (|back_step) begin
            x <= back_residual[15] ? x + back_y_shift : x - back_y_shift;
            y <= back_residual[15] ? y - back_x_shift : y + back_x_shift;
        end
    end

    always_ff @(posedge clk) begin
        if (front_step[3])
            back_residual <= front_residual_next;
        else if (|back_step)
            back_residual <= back_residual[15] ? back_residual + back_angle : back_residual - back_angle;
    end

endmodule

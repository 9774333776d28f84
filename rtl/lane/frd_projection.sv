// ============================================================================
// frd_projection.sv : harmonic projection sums and coefficient update
// ============================================================================

module frd_projection #(
    parameter  int SHARE = 8,
    localparam int DIGIT = (SHARE >= 6) ? 8 : 16,
    localparam int STEPS = (DIGIT == 8) ? 7 : 5
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               coef_valid,
    input  logic [47:0]        coef_word,
    input  logic               sums_valid,
    input  logic [47:0]        sums_word,
    input  logic               ramp,
    input  logic               prime,
    input  logic [STEPS-1:0]   step,
    input  logic               prime_next,
    input  logic [STEPS-1:0]   step_next,
    input  logic signed [15:0] error,
    input  logic signed [15:0] ramp_cos,
    input  logic signed [15:0] ramp_sin,
    input  logic [7:0]         kh,
    output logic [47:0]        sums_new,
    output logic [47:0]        coef_new
);

    // Result steps. The product is registered, so each result is taken one
    // step after its last multiplier pass. With an 8-bit digit each ramp
    // product takes two passes, low byte first. With a 16-bit digit both
    // bytes are multiplied in one pass by two 16x9 multipliers, because a
    // whole 16x17 product does not fit the cycle.
    localparam int PC_STEP = (DIGIT == 8) ? 2 : 1;
    localparam int PS_STEP = (DIGIT == 8) ? 4 : 2;
    localparam int A1_STEP = (DIGIT == 8) ? 5 : 3;
    localparam int B1_STEP = (DIGIT == 8) ? 6 : 4;

    logic [47:0]           coef_hold;
    logic signed [23:0]    sum_c;
    logic signed [23:0]    sum_s;
    logic                  restart;
    logic signed [15:0]    multiplicand;
    logic signed [DIGIT:0] multiplier;
    logic signed [31:0]    ramp_product;
    logic signed [24:0]    gain_product;
    logic signed [15:0]    projected;
    logic signed [24:0]    sum_next;
    logic signed [23:0]    sum_sat;
    logic signed [15:0]    update;
    logic signed [15:0]    coef_old;
    logic signed [16:0]    coef_next;
    logic signed [15:0]    coef_sat;

    logic                  coef_enable;
    logic                  coef_clk;
    logic                  sums_enable;
    logic                  sums_clk;
    logic                  gate_sums_new;
    logic                  sums_new_enable;
    logic                  sums_new_clk;
    logic                  gate_coef_new;
    logic                  coef_new_enable;
    logic                  coef_new_clk;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // Every gate also opens while the reset is asserted, so that a reset
    // without a falling edge still gets a clock edge in simulation. The
    // registered enables take prime_next and step_next, which are prime and
    // step one cycle early, so each is open in exactly the cycles of its
    // loads.
    assign coef_enable = coef_valid | ~rst_n;
    assign sums_enable = sums_valid | ~rst_n;

    frd_clkgate u_gate_coef (
        .clk         (clk),
        .enable      (coef_enable),
        .test_enable (test_mode),
        .gclk        (coef_clk)
    );

    frd_clkgate u_gate_sums (
        .clk         (clk),
        .enable      (sums_enable),
        .test_enable (test_mode),
        .gclk        (sums_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_sums_new <= 1'b0;
            gate_coef_new <= 1'b0;
        end else begin
            gate_sums_new <= step_next[PC_STEP] || step_next[PS_STEP];
            gate_coef_new <= step_next[A1_STEP] || step_next[B1_STEP];
        end
    end

    assign sums_new_enable = gate_sums_new | ~rst_n;
    assign coef_new_enable = gate_coef_new | ~rst_n;

    frd_clkgate u_gate_sums_new (
        .clk         (clk),
        .enable      (sums_new_enable),
        .test_enable (test_mode),
        .gclk        (sums_new_clk)
    );

    frd_clkgate u_gate_coef_new (
        .clk         (clk),
        .enable      (coef_new_enable),
        .test_enable (test_mode),
        .gclk        (coef_new_clk)
    );

    // ------------------------------------------------------------------------
    // Words of this visit
    // ------------------------------------------------------------------------

    always_ff @(posedge coef_clk) begin
        if (coef_valid) begin
            coef_hold <= coef_word;
        end
    end

    always_ff @(posedge sums_clk) begin
        if (sums_valid) begin
            sum_c   <= sums_word[47:24];
            sum_s   <= sums_word[23:0];
            restart <= ramp;
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier passes
    // ------------------------------------------------------------------------

    // The operands of each pass are registered one cycle ahead, so that the
    // step decode stays off the multiplier path. A pass that needs a result
    // of the pass before takes it from the projection itself, as it is
    // loaded.
    if (DIGIT == 8) begin : g_byte
        logic signed [15:0]       pc;
        logic signed [DIGIT+16:0] product;
        logic signed [DIGIT+16:0] low;
        logic                     gate_multiplicand;
        logic                     multiplicand_enable;
        logic                     multiplicand_clk;
        logic                     gate_low;
        logic                     low_enable;
        logic                     low_clk;

        // Gates of the multiplicand and the low half. The multiplier
        // operand loads on five of eight cycles and stays on the lane clock.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                gate_multiplicand <= 1'b0;
                gate_low          <= 1'b0;
            end else begin
                gate_multiplicand <= prime_next || step_next[3] || step_next[4];
                gate_low          <= step_next[1] || step_next[3];
            end
        end

        assign multiplicand_enable = gate_multiplicand | ~rst_n;
        assign low_enable          = gate_low | ~rst_n;

        frd_clkgate u_gate_multiplicand (
            .clk         (clk),
            .enable      (multiplicand_enable),
            .test_enable (test_mode),
            .gclk        (multiplicand_clk)
        );

        frd_clkgate u_gate_low (
            .clk         (clk),
            .enable      (low_enable),
            .test_enable (test_mode),
            .gclk        (low_clk)
        );

        always_ff @(posedge multiplicand_clk) begin
            if (prime) begin
                multiplicand <= error;
            end
            if (step[3]) begin
                multiplicand <= pc;
            end
            if (step[4]) begin
                multiplicand <= projected;
            end
        end

        always_ff @(posedge clk) begin
            if (prime) begin
                multiplier <= {1'b0, ramp_cos[7:0]};
            end
            if (step[0]) begin
                multiplier <= {ramp_cos[15], ramp_cos[15:8]};
            end
            if (step[1]) begin
                multiplier <= {1'b0, ramp_sin[7:0]};
            end
            if (step[2]) begin
                multiplier <= {ramp_sin[15], ramp_sin[15:8]};
            end
            if (step[3]) begin
                multiplier <= {1'b0, kh};
            end
        end

        // Shared multiplier
        always_ff @(posedge clk) begin
            product <= multiplicand * multiplier;
        end

        always_ff @(posedge low_clk) begin
            if (step[1] || step[3]) begin
                low <= product;
            end
        end

        // pc loads with the upper projection sum, behind its gate
        always_ff @(posedge sums_new_clk) begin
            if (step[PC_STEP]) begin
                pc <= projected;
            end
        end

        assign ramp_product = 32'(low) + (32'(product) <<< 8);
        assign gain_product = product;
    end else begin : g_word
        logic signed [24:0] product_low;
        logic signed [24:0] product_high;

        always_ff @(posedge clk) begin
            if (prime) begin
                multiplicand <= error;
                multiplier   <= {ramp_cos[15], ramp_cos};
            end
            if (step[0]) begin
                multiplier <= {ramp_sin[15], ramp_sin};
            end
            // kh loads once, so that a1 and b1 take the same kh in a visit
            if (step[1]) begin
                multiplier <= {1'b0, 8'd0, kh};
            end
            if (step[1] || step[2]) begin
                multiplicand <= projected;
            end
        end

        // Shared multipliers, one for each byte of the multiplier
        always_ff @(posedge clk) begin
            product_low  <= multiplicand * $signed({1'b0, multiplier[7:0]});
            product_high <= multiplicand * $signed(multiplier[16:8]);
        end

        assign ramp_product = 32'(product_low) + (32'(product_high) <<< 8);
        assign gain_product = product_low;
    end

    // ------------------------------------------------------------------------
    // Projection sums
    // ------------------------------------------------------------------------

    assign projected = ramp_product[30:15];
    assign sum_next  = restart ? 25'(projected) : (step[PC_STEP] ? 25'(sum_c) : 25'(sum_s)) + 25'(projected);

    always_comb begin
        if (sum_next[24] != sum_next[23]) begin
            sum_sat = sum_next[24] ? 24'sh800000 : 24'sh7fffff;
        end else begin
            sum_sat = sum_next[23:0];
        end
    end

    always_ff @(posedge sums_new_clk) begin
        if (step[PC_STEP]) begin
            sums_new[47:24] <= sum_sat;
        end
        if (step[PS_STEP]) begin
            sums_new[23:0] <= sum_sat;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient update
    // ------------------------------------------------------------------------

    assign update    = gain_product[23:8];
    assign coef_old  = step[A1_STEP] ? coef_hold[31:16] : coef_hold[15:0];
    assign coef_next = 17'(coef_old) + 17'(update);

    always_comb begin
        if (coef_next[16] != coef_next[15]) begin
            coef_sat = coef_next[16] ? 16'sh8000 : 16'sh7fff;
        end else begin
            coef_sat = coef_next[15:0];
        end
    end

    always_ff @(posedge coef_new_clk) begin
        if (step[A1_STEP]) begin
            coef_new[47:16] <= {coef_hold[47:32], coef_sat};
        end
        if (step[B1_STEP]) begin
            coef_new[15:0] <= coef_sat;
        end
    end

endmodule

// ============================================================================
// clkmux_slice_tb.sv : core clock mux slice against a changed u_rst_a
// ============================================================================

`timescale 1ns/1ps

// The chip's clock and reset slice: test clock mux, the clk_a, clk_b and
// core reset synchronizers, the core clock mux, and CTRL.plan with the
// switch that RX closed allows (frd_regs, frd_plan_ctrl)
module clkmux_slice #(
    parameter bit CHANGED = 1'b0
) (
    input  logic clk_a,
    input  logic clk_b,
    input  logic rst_n,
    input  logic test_mode,
    input  logic plan_write,
    input  logic plan_value,
    output logic core_clk,
    output logic active_plan
);

    logic clk_b_mux;
    logic rx_clk_mux;
    logic spi_sck_mux;
    logic tx_clk_launch_mux;
    logic rst_a_n;
    logic rst_b_n;
    logic core_rst_n;
    logic ctrl_plan;

    frd_test_clocks u_test_clocks (
        .clk_a             (clk_a),
        .rx_clk            (1'b0),
        .spi_sck           (1'b0),
        .clk_b             (clk_b),
        .tx_clk_launch     (1'b0),
        .test_mode         (test_mode),
        .rx_clk_out        (rx_clk_mux),
        .spi_sck_out       (spi_sck_mux),
        .clk_b_out         (clk_b_mux),
        .tx_clk_launch_out (tx_clk_launch_mux)
    );

    if (CHANGED) begin : g_changed
        frd_reset_sync_changed u_rst_a (
            .clk       (clk_a),
            .rst_in_n  (rst_n),
            .test_mode (test_mode),
            .rst_out_n (rst_a_n)
        );
    end else begin : g_rtl
        frd_reset_sync u_rst_a (
            .clk       (clk_a),
            .rst_in_n  (rst_n),
            .test_mode (test_mode),
            .rst_out_n (rst_a_n)
        );
    end

    frd_reset_sync u_rst_b (
        .clk       (clk_b_mux),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_b_n)
    );

    frd_clkmux u_clkmux (
        .clk_a     (clk_a),
        .clk_b     (clk_b_mux),
        .rst_a_n   (rst_a_n),
        .rst_b_n   (rst_b_n),
        .select    (active_plan),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    frd_reset_sync u_rst_core (
        .clk       (core_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ctrl_plan   <= 1'b0;
            active_plan <= 1'b0;
        end else begin
            if (plan_write) begin
                ctrl_plan <= plan_value;
            end
            active_plan <= ctrl_plan;
        end
    end

endmodule

module clkmux_slice_tb;

    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic plan_write = 1'b0;
    logic plan_value = 1'b0;
    logic core_clk [2];
    logic active_plan [2];

    always #3.571 clk_a = ~clk_a;

    initial begin
        #1.3;
        forever #4.464 clk_b = ~clk_b;
    end

    clkmux_slice #(.CHANGED (1'b0)) u_rtl (
        .clk_a       (clk_a),
        .clk_b       (clk_b),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .plan_write  (plan_write),
        .plan_value  (plan_value),
        .core_clk    (core_clk[0]),
        .active_plan (active_plan[0])
    );

    clkmux_slice #(.CHANGED (1'b1)) u_changed (
        .clk_a       (clk_a),
        .clk_b       (clk_b),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .plan_write  (plan_write),
        .plan_value  (plan_value),
        .core_clk    (core_clk[1]),
        .active_plan (active_plan[1])
    );

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    int  events = 0;
    int  enable_cycles = 0;
    bit  differed = 1'b0;

    always @(core_clk[0] or core_clk[1] or active_plan[0] or active_plan[1]) begin
        #0;
        if ($realtime > 50.0 && (core_clk[0] !== core_clk[1] || active_plan[0] !== active_plan[1])) begin
            events++;
            differed = 1'b1;
        end
    end

    // What the change does inside: the clk_a side enable of the mux
    always @(posedge clk_a) begin
        if (u_rtl.u_clkmux.enable_a !== u_changed.u_clkmux.enable_a)
            enable_cycles++;
    end

    // ------------------------------------------------------------------------
    // Episodes
    // ------------------------------------------------------------------------

    // Each episode selects a plan, may give a functional rst_n pulse in it,
    // enters test mode, gives rst_n pulses of 1 ps to 60 ns there, and leaves
    // test mode up to 40 ns after the last, with or without a functional
    // rst_n afterwards.
    int seed = 1;
    int episodes = 0;
    int differing = 0;
    int differing_reset = 0;

    task automatic write_plan(input logic value);
        @(negedge core_clk[0]);
        plan_write = 1'b1;
        plan_value = value;
        @(negedge core_clk[0]);
        plan_write = 1'b0;
    endtask

    initial begin
        bit reset_after;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        #2.0;
        rst_n = 1'b0;
        #50.0;
        rst_n = 1'b1;
        #100.0;
        repeat (2000) begin
            differed = 1'b0;
            write_plan($urandom_range(0, 1));
            #(200.0 + $urandom_range(0, 100));
            if ($urandom_range(0, 1)) begin
                rst_n = 1'b0;
                #($urandom_range(1, 60000) / 1000.0);
                rst_n = 1'b1;
                #(100.0 + $urandom_range(0, 100));
                write_plan($urandom_range(0, 1));
                #(200.0 + $urandom_range(0, 100));
            end

            test_mode = 1'b1;
            #($urandom_range(5, 60));
            repeat ($urandom_range(1, 2)) begin
                rst_n = 1'b0;
                #($urandom_range(1, 60000) / 1000.0);
                rst_n = 1'b1;
                #($urandom_range(1, 40));
            end
            #($urandom_range(0, 40000) / 1000.0);
            test_mode = 1'b0;

            reset_after = $urandom_range(0, 1);
            if (reset_after) begin
                #($urandom_range(1, 30));
                rst_n = 1'b0;
                #(20.0 + $urandom_range(0, 50));
                rst_n = 1'b1;
            end
            #300.0;

            episodes++;
            if (differed) begin
                differing++;
                if (reset_after)
                    differing_reset++;
            end
        end
        $display("seed %0d: %0d episodes, enable_a differed in %0d clk_a cycles", seed, episodes, enable_cycles);
        $display("differences: %0d episodes (%0d with rst_n after test mode), %0d events at the core clock",
                 differing, differing_reset, events);
        $finish;
    end

endmodule

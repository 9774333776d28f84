// ============================================================================
// lane_miter_probe.sv : gated registers compared inside the lane miter
// ============================================================================

`timescale 1ns/1ps

// The miter's own count of inner differences covers the SRAM ports and the
// ramp values. The survivors of the release 2.0 draws act behind clock
// gates, on the ramp advance, the ramp phase, the projection's cosine sum,
// the sample's ramp flag and the projection's low product, so these are
// counted here as the clock edges take them.
module lane_miter_probe;

    int advance = 0;
    int phase = 0;
    int sum = 0;
    int ramp = 0;
    int low_loads = 0;
    int low_after_load = 0;
    int low_early = 0;
    int reset_edges = 0;

    always @(posedge lane_miter_tb.clk) begin
        if (lane_miter_tb.cycles > 4) begin
            if (lane_miter_tb.u_lane0.u_ramp.advance !== lane_miter_tb.u_lane1.u_ramp.advance)
                advance++;
            if (lane_miter_tb.u_lane0.u_ramp.rho !== lane_miter_tb.u_lane1.u_ramp.rho)
                phase++;
            if (lane_miter_tb.u_lane0.u_project.sum_c !== lane_miter_tb.u_lane1.u_project.sum_c)
                sum++;
            if (!lane_miter_tb.rst_n)
                reset_edges++;
        end
    end

    // Ramp flag and low product, 1 ns after each edge. The copy's low
    // loads on the falling edge, so it is compared after every rising edge
    // at which the RTL's low loads, and after every falling edge.
    always @(posedge lane_miter_tb.clk) begin
        bit due;
        due = lane_miter_tb.rst_n && (lane_miter_tb.u_lane0.u_project.step[1] || lane_miter_tb.u_lane0.u_project.step[3]);
        #1.0;
        if (lane_miter_tb.cycles > 4) begin
            if (lane_miter_tb.u_lane0.u_sched.ramp !== lane_miter_tb.u_lane1.u_sched.ramp)
                ramp++;
            if (due)
                low_loads++;
            if (due && lane_miter_tb.u_lane0.u_project.g_byte.low !== lane_miter_tb.u_lane1.u_project.g_byte.low)
                low_after_load++;
        end
    end

    always @(negedge lane_miter_tb.clk) begin
        #1.0;
        if (lane_miter_tb.cycles > 4
            && lane_miter_tb.u_lane0.u_project.g_byte.low !== lane_miter_tb.u_lane1.u_project.g_byte.low)
            low_early++;
    end

    // Idle ramp flag
    // The miter holds smp_ramp between samples, so a flag loaded without
    // smp_valid would always equal the last sample's. The dealer resets
    // smp_ramp with the lanes, so the flag is made random in every cycle
    // without a sample, reset cycles included. A shift register of its own
    // leaves the miter's random sequence as it was.
    logic [31:0] shift = 32'h1;

    initial begin
        int seed = 1;
        void'($value$plusargs("seed=%d", seed));
        shift = 32'(seed) * 32'h9E3779B9 | 32'h1;
    end

    always @(negedge lane_miter_tb.clk) begin
        #2.0;
        shift = {shift[30:0], shift[31] ^ shift[21] ^ shift[1] ^ shift[0]};
        if (!lane_miter_tb.smp_valid)
            lane_miter_tb.smp_ramp = shift[0];
    end

    final begin
        $display("changed gated registers: advance differs in %0d cycles, rho in %0d, sum_c in %0d; %0d clock edges in reset",
                 advance, phase, sum, reset_edges);
        $display("changed sample registers: u_sched.ramp differs in %0d cycles, g_byte.low after the falling edge in %0d, after %0d of its %0d loads",
                 ramp, low_early, low_after_load, low_loads);
    end

endmodule

bind lane_miter_tb lane_miter_probe u_probe ();

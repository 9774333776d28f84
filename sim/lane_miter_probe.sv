// ============================================================================
// lane_miter_probe.sv : gated registers compared inside the lane miter
// ============================================================================

`timescale 1ns/1ps

// The miter's own count of inner differences covers the SRAM ports and the
// ramp values. The survivors of the release 2.0 draw act behind clock gates,
// on the ramp advance, the ramp phase and the projection's cosine sum, so
// these are counted here as the clock edge takes them.
module lane_miter_probe;

    int advance = 0;
    int phase = 0;
    int sum = 0;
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

    final
        $display("changed gated registers: advance differs in %0d cycles, rho in %0d, sum_c in %0d; %0d clock edges in reset",
                 advance, phase, sum, reset_edges);

endmodule

bind lane_miter_tb lane_miter_probe u_probe ();

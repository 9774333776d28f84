// ============================================================================
// clock_gate.sv : latch clock gate model that Liberty leaves out
// ============================================================================

// The Liberty view describes sg13g2_slgcp_1 as an integrated clock gate
// without a function, so read_liberty writes no model for it.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable;

    always_latch begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

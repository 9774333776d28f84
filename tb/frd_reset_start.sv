// ============================================================================
// frd_reset_start.sv : reset synchronizers held asserted from power-up
// ============================================================================

// With +reset_held_start, every reset synchronizer starts asserted, so the
// resets it drives never fall. Registers behind a clock gate then leave
// their start value only on a clock edge through an open gate.
module frd_reset_start;

    initial begin
        if ($test$plusargs("reset_held_start")) begin
            u_sync.stage1 = '0;
            u_sync.q      = '0;
        end
    end

endmodule

bind frd_reset_sync frd_reset_start u_reset_start ();

// ============================================================================
// frd_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module frd_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic released;

    frd_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_in_n),
        .d     (1'b1),
        .q     (released)
    );

    // The pad reset drives the domain directly in test mode, so that scan
    // controls every reset pin.
    assign rst_out_n = test_mode ? rst_in_n : released;

endmodule

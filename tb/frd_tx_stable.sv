// ============================================================================
// frd_tx_stable.sv : TX output register inputs stable at launch edges
// ============================================================================

// u_tx_out is clocked by launch_q, a core-clock register, so in zero-delay
// simulation its inputs must not change on a core edge at which launch_q
// rises. Otherwise the simulator's order of events decides what it takes.
module frd_tx_stable (
    input logic        clk,
    input logic        rst_n,
    input logic        test_mode,
    input logic        launch,
    input logic        slot_valid,
    input logic        slot_first,
    input logic [23:0] slot_data,
    input logic [1:0]  flux_bits
);

    logic [27:0] inputs;
    logic [27:0] inputs_prev;
    logic        launch_prev;
    logic [1:0]  settled;

    int edges_checked = 0;
    int changes = 0;

    assign inputs = {slot_valid, slot_first, slot_data, flux_bits};

    // Each core edge judges the one before it, whose new values it sees
    always @(posedge clk) begin
        if (rst_n && !test_mode && settled == 2'b11) begin
            if (inputs !== inputs_prev)
                changes++;
            if (launch && !launch_prev) begin
                edges_checked++;
                assert (inputs === inputs_prev)
                    else $error("frd_tx_stable: u_tx_out inputs changed on a launch edge: valid %b first %b data %06h flux %b, were %b %b %06h %b",
                                inputs[27], inputs[26], inputs[25:2], inputs[1:0],
                                inputs_prev[27], inputs_prev[26], inputs_prev[25:2], inputs_prev[1:0]);
            end
        end
        settled     <= rst_n ? {settled[0], 1'b1} : 2'b00;
        launch_prev <= launch;
        inputs_prev <= inputs;
    end

    final
        $display("frd_tx_stable: %0d launch edges checked, %0d input changes", edges_checked, changes);

endmodule

bind tamarin_frd frd_tx_stable u_tx_stable (
    .clk        (u_tx_div.clk),
    .rst_n      (u_tx_out.rst_n),
    .test_mode  (test_mode),
    .launch     (u_tx_div.launch_q),
    .slot_valid (u_tx_out.slot_valid),
    .slot_first (u_tx_out.slot_first),
    .slot_data  (u_tx_out.slot_data),
    .flux_bits  (u_tx_out.flux_bits)
);

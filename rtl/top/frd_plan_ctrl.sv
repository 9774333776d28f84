// ============================================================================
// frd_plan_ctrl.sv : RX gate and plan switch control
// ============================================================================

module frd_plan_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       ctrl_plan,
    input  logic       ctrl_arm,
    input  logic       ctrl_rx_enable,
    input  logic       ctrl_core_reset,
    input  logic       rx_busy,
    input  logic       rx_in_frame,
    input  logic       rx_overflow,
    input  logic       marker,
    input  logic       dealer_idle,
    input  logic       fifo_visible,
    input  logic       merge_empty,
    input  logic       marker_clear,
    output logic       active_plan,
    output logic       rx_open,
    output logic       deal_hold,
    output logic       arm_clear,
    output logic [7:0] marker_count,
    output logic       status_in_frame,
    output logic       status_overflow
);

    logic       busy_sync;
    logic       active_q;
    logic       open_q;
    logic       drain_q;
    logic       clear_q;
    logic [7:0] markers_q;
    logic       quiet;
    logic       direct;
    logic       drained;
    logic       markers_enable;
    logic       markers_clk;

    // RX status
    frd_sync2 #(
        .WIDTH       (3),
        .RESET_VALUE (1'b0)
    ) u_sync_status (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({rx_busy, rx_in_frame, rx_overflow}),
        .q     ({busy_sync, status_in_frame, status_overflow})
    );

    // RX gate
    // RX opens only on the plan the host has selected, or with a switch
    // armed, so no frame is taken on the wrong core clock. Once open it
    // stays open until rx_enable is cleared.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q <= 1'b0;
        end else begin
            open_q <= ctrl_rx_enable & (open_q | (active_q == ctrl_plan) | ctrl_arm);
        end
    end

    // Switch
    // With RX closed the mux follows CTRL.plan as soon as the writer has
    // seen the close and the pipeline is empty. With a switch armed the
    // marker stops dealing, and the mux moves once the marker frame's last
    // tone has been launched.
    assign quiet   = ~busy_sync & ~fifo_visible & dealer_idle & merge_empty;
    assign direct  = ~open_q & ~drain_q & (ctrl_plan != active_q) & quiet;
    assign drained = drain_q & ((dealer_idle & merge_empty) | ctrl_core_reset);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q  <= 1'b0;
            drain_q   <= 1'b0;
            clear_q   <= 1'b0;
        end else begin
            clear_q <= drained;
            if (direct || drained) begin
                active_q <= ctrl_plan;
            end
            if (drained) begin
                drain_q <= 1'b0;
            end else if (marker && ctrl_arm) begin
                drain_q <= 1'b1;
            end
        end
    end

    // Marker counter
    // ECO 1: the host's clear starts the count again, and a marker in the
    // same cycle counts as the first.
    assign markers_enable = marker | marker_clear | ~rst_n;

    frd_clkgate u_gate_markers (
        .clk         (clk),
        .enable      (markers_enable),
        .test_enable (test_mode),
        .gclk        (markers_clk)
    );

    always_ff @(posedge markers_clk or negedge rst_n) begin
        if (!rst_n) begin
            markers_q <= '0;
        end else if (marker_clear) begin
            markers_q <= {7'd0, marker & ~ctrl_arm};
        end else if (marker && !ctrl_arm && markers_q != 8'hFF) begin
            markers_q <= markers_q + 8'd1;
        end
    end

    assign active_plan  = active_q;
    assign rx_open      = open_q;
    assign deal_hold    = drain_q;
    assign arm_clear    = clear_q;
    assign marker_count = markers_q;

endmodule

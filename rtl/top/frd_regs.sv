// ============================================================================
// frd_regs.sv : SPI register file and derived resets
// ============================================================================

module frd_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pad_rst_n,
    input  logic        test_mode,
    input  logic        reg_write,
    input  logic [6:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,
    output logic        ctrl_plan,
    output logic        ctrl_arm,
    output logic        ctrl_rx_enable,
    output logic        ctrl_core_reset,
    output logic        ctrl_flux_enable,
    input  logic        arm_clear,
    input  logic        active_plan,
    input  logic        rx_in_frame,
    input  logic        overflow_event,
    input  logic [7:0]  marker_count,
    output logic [11:0] host_addr,
    output logic [47:0] host_wdata,
    output logic        host_go,
    output logic        host_we,
    input  logic        host_busy,
    input  logic [47:0] host_rdata,
    input  logic        record_started,
    input  logic        record_cut,
    output logic        marker_clear,
    output logic        rx_hold,
    output logic        rx_domain_rst_n,
    output logic        rx_core_rst_n,
    output logic        datapath_rst_n
);

    localparam logic [6:0]  ADDR_ID          = 7'h00;
    localparam logic [6:0]  ADDR_CTRL        = 7'h01;
    localparam logic [6:0]  ADDR_STATUS      = 7'h02;
    localparam logic [6:0]  ADDR_HOST_ADDR   = 7'h03;
    localparam logic [6:0]  ADDR_HOST_WDATA0 = 7'h04;
    localparam logic [6:0]  ADDR_HOST_WDATA1 = 7'h05;
    localparam logic [6:0]  ADDR_HOST_WDATA2 = 7'h06;
    localparam logic [6:0]  ADDR_HOST_CMD    = 7'h07;
    localparam logic [6:0]  ADDR_HOST_RDATA0 = 7'h08;
    localparam logic [6:0]  ADDR_HOST_RDATA1 = 7'h09;
    localparam logic [6:0]  ADDR_HOST_RDATA2 = 7'h0A;
    localparam logic [6:0]  ADDR_FLUX_COUNT  = 7'h0B;

    localparam logic [15:0] CHIP_ID          = 16'h7A3D;

    logic [5:0]  ctrl_q;
    logic        rx_hold_q;
    logic        overflow_q;
    logic [14:0] records_q;
    logic        overrun_q;
    logic        write_ctrl;
    logic [3:0]  write_host;
    logic [3:0]  host_enable;
    logic [3:0]  host_clk;
    logic [11:0] host_addr_q;
    logic [15:0] wdata0_q;
    logic [15:0] wdata1_q;
    logic [15:0] wdata2_q;
    logic        clear_overflow;
    logic        clear_overrun;
    logic        records_enable;
    logic        records_clk;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    assign write_ctrl = reg_write & (reg_addr == ADDR_CTRL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_q    <= '0;
            rx_hold_q <= 1'b0;
        end else if (write_ctrl) begin
            ctrl_q    <= reg_wdata[5:0];
            rx_hold_q <= reg_wdata[3] | reg_wdata[4];
        end else if (arm_clear) begin
            ctrl_q[1] <= 1'b0;
        end
    end

    assign ctrl_plan        = ctrl_q[0];
    assign ctrl_arm         = ctrl_q[1];
    assign ctrl_rx_enable   = ctrl_q[2];
    assign ctrl_core_reset  = ctrl_q[4];
    assign ctrl_flux_enable = ctrl_q[5];

    // Derived resets
    // rx_hold_q has its own flop so that the RX reset never glitches when
    // one write swaps rx_reset for core_reset. Test mode hands every reset
    // back to the pad.
    assign rx_hold         = rx_hold_q;
    assign rx_domain_rst_n = pad_rst_n & (test_mode | ~rx_hold_q);
    assign rx_core_rst_n   = test_mode ? rst_n : (rst_n & ~rx_hold_q);
    assign datapath_rst_n  = test_mode ? rst_n : (rst_n & ~ctrl_q[4]);

    // ------------------------------------------------------------------------
    // Host access registers
    // ------------------------------------------------------------------------

    assign write_host[0] = reg_write & (reg_addr == ADDR_HOST_ADDR);
    assign write_host[1] = reg_write & (reg_addr == ADDR_HOST_WDATA0);
    assign write_host[2] = reg_write & (reg_addr == ADDR_HOST_WDATA1);
    assign write_host[3] = reg_write & (reg_addr == ADDR_HOST_WDATA2);

    // Each gate also opens while the reset is asserted. A reset synchronizer
    // that powers up asserted gives the reset net no falling edge, and the
    // reset branch then needs a clock edge to run in simulation.
    assign host_enable = write_host | {4{~rst_n}};

    for (genvar i = 0; i < 4; i++) begin : g_host_gate
        frd_clkgate u_gate (
            .clk         (clk),
            .enable      (host_enable[i]),
            .test_enable (test_mode),
            .gclk        (host_clk[i])
        );
    end

    always_ff @(posedge host_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            host_addr_q <= '0;
        end else begin
            host_addr_q <= reg_wdata[11:0];
        end
    end

    always_ff @(posedge host_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            wdata0_q <= '0;
        end else begin
            wdata0_q <= reg_wdata;
        end
    end

    always_ff @(posedge host_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            wdata1_q <= '0;
        end else begin
            wdata1_q <= reg_wdata;
        end
    end

    always_ff @(posedge host_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            wdata2_q <= '0;
        end else begin
            wdata2_q <= reg_wdata;
        end
    end

    assign host_addr  = host_addr_q;
    assign host_wdata = {wdata2_q, wdata1_q, wdata0_q};
    assign host_go    = reg_write & (reg_addr == ADDR_HOST_CMD) & reg_wdata[0];
    assign host_we    = reg_wdata[1];

    // ------------------------------------------------------------------------
    // Sticky status and flux counters
    // ------------------------------------------------------------------------

    // ECO 1: a write of STATUS with bit 3 set clears the FIFO overflow flag,
    // one with any of bits 15:8 set clears the marker count, and a write of
    // FLUX_COUNT with bit 15 set clears the early-end flag. An event in the
    // cycle of the write, or later, is kept.
    assign clear_overflow = reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[3];
    assign marker_clear   = reg_write & (reg_addr == ADDR_STATUS) & (|reg_wdata[15:8]);
    assign clear_overrun  = reg_write & (reg_addr == ADDR_FLUX_COUNT) & reg_wdata[15];

    // The overflow event is a change of the RX writer's drop toggle, seen
    // after the core's synchronizer. While rx_hold_q holds the RX path in
    // reset (CTRL.rx_reset or CTRL.core_reset) the toggle returns to 0
    // without an overflow, so no change is counted then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_q <= 1'b0;
            overrun_q  <= 1'b0;
        end else begin
            overflow_q <= (overflow_q & ~clear_overflow) | (overflow_event & ~rx_hold_q);
            overrun_q  <= (overrun_q & ~clear_overrun) | record_cut;
        end
    end

    // Record counter gate
    assign records_enable = record_started | ~rst_n;

    frd_clkgate u_gate_records (
        .clk         (clk),
        .enable      (records_enable),
        .test_enable (test_mode),
        .gclk        (records_clk)
    );

    always_ff @(posedge records_clk or negedge rst_n) begin
        if (!rst_n) begin
            records_q <= '0;
        end else if (record_started) begin
            records_q <= records_q + 15'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    always_comb begin
        case (reg_addr)
            ADDR_ID:          reg_rdata = CHIP_ID;
            ADDR_CTRL:        reg_rdata = {10'd0, ctrl_q};
            ADDR_STATUS:      reg_rdata = {marker_count, 4'd0, overflow_q, rx_in_frame, ctrl_q[1], active_plan};
            ADDR_HOST_ADDR:   reg_rdata = {4'd0, host_addr_q};
            ADDR_HOST_WDATA0: reg_rdata = wdata0_q;
            ADDR_HOST_WDATA1: reg_rdata = wdata1_q;
            ADDR_HOST_WDATA2: reg_rdata = wdata2_q;
            ADDR_HOST_CMD:    reg_rdata = {15'd0, host_busy};
            ADDR_HOST_RDATA0: reg_rdata = host_rdata[15:0];
            ADDR_HOST_RDATA1: reg_rdata = host_rdata[31:16];
            ADDR_HOST_RDATA2: reg_rdata = host_rdata[47:32];
            ADDR_FLUX_COUNT:  reg_rdata = {overrun_q, records_q};
            default:          reg_rdata = 16'd0;
        endcase
    end

endmodule

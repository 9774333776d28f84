// ============================================================================
// fourstate_tb.sv : chip outputs known after reset, first SPI access
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

    localparam real PERIOD_A    = 7.142;
    localparam real PERIOD_B    = 8.928;
    localparam real SCK_HALF    = 50.0;
    localparam real MOSI_DELAY  = 20.0;
    localparam real RESET_HOLD  = 400.0;

    // Reset has acted once every domain has seen a few of its own edges
    // with rst_n low. The slowest free-running clock is rx_clk.
    localparam real RESET_ACTS  = 150.0;

    localparam int  TX_CLK_START = 5;

    localparam logic [6:0]  REG_ID     = 7'h00;
    localparam logic [6:0]  REG_CTRL   = 7'h01;
    localparam logic [6:0]  REG_STATUS = 7'h02;
    localparam logic [6:0]  REG_WDATA2 = 7'h06;
    localparam logic [15:0] PATTERN    = 16'hC35A;

    // ------------------------------------------------------------------------
    // Pads
    // ------------------------------------------------------------------------

    // Every input but the clocks starts unknown, as at power-up
    logic        clk_a = 1'b0;
    logic        clk_b = 1'b0;
    logic        rx_clk = 1'b0;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [23:0] rx_data;
    logic        rx_frame;
    logic        rx_ramp;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    wire         tx_clk;
    wire  [23:0] tx_tone;
    wire         tx_frame;
    wire  [1:0]  tx_flux;

    tamarin_frd dut (
        .clk_a     (clk_a),
        .clk_b     (clk_b),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .rx_clk    (rx_clk),
        .rx_data   (rx_data),
        .rx_frame  (rx_frame),
        .rx_ramp   (rx_ramp),
        .tx_clk    (tx_clk),
        .tx_tone   (tx_tone),
        .tx_frame  (tx_frame),
        .tx_flux   (tx_flux),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso)
    );

    int  errors = 0;
    int  unknown_before = 0;
    int  unknown_after = 0;
    bit  reset_acted = 1'b0;
    real release_time = 0.0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %.3f ns: %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------------
    // Clocks and card
    // ------------------------------------------------------------------------

    int  seed = 1;
    real phase_a;
    real phase_b;
    real phase_rx;
    bit  seeded = 1'b0;

    initial begin
        wait (seeded);
        #(phase_a);
        forever #(PERIOD_A / 2.0) clk_a = ~clk_a;
    end

    initial begin
        wait (seeded);
        #(phase_b);
        forever #(PERIOD_B / 2.0) clk_b = ~clk_b;
    end

    // RX is closed throughout, so the chip must drop all of this
    initial begin
        wait (seeded);
        #(phase_rx);
        forever begin
            #(2.0 * PERIOD_A - 4.0);
            rx_data  = 24'($urandom);
            rx_frame = ($urandom_range(0, 3) == 0);
            rx_ramp  = ($urandom_range(0, 3) == 0);
            #(4.0);
            rx_clk = ~rx_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    function automatic bit outputs_unknown();
        return $isunknown(tx_clk) || $isunknown(tx_frame) || $isunknown(tx_flux)
               || $isunknown(tx_tone) || $isunknown(spi_miso);
    endfunction

    task automatic check_outputs(input string when);
        if (!outputs_unknown())
            return;
        unknown_after++;
        if ($isunknown(tx_clk))
            fail({"tx_clk unknown ", when});
        if ($isunknown(tx_frame))
            fail({"tx_frame unknown ", when});
        if ($isunknown(tx_flux))
            fail($sformatf("tx_flux %b %s", tx_flux, when));
        if ($isunknown(tx_tone))
            fail($sformatf("tx_tone %h %s", tx_tone, when));
        if ($isunknown(spi_miso))
            fail({"spi_miso unknown ", when});
    endtask

    always @(tx_clk or tx_frame or tx_flux or tx_tone or spi_miso) begin
        if (reset_acted) begin
            #0;
            check_outputs("after a change");
        end else if (outputs_unknown()) begin
            unknown_before++;
        end
    end

    always @(posedge clk_a) begin
        if (reset_acted)
            check_outputs("at a clk_a edge");
    end

    // TX pins are zero while RX is closed
    always @(posedge tx_clk or negedge tx_clk) begin
        if (reset_acted && (tx_tone !== 24'd0 || tx_frame !== 1'b0))
            fail($sformatf("TX carries tone %h frame %b with RX closed", tx_tone, tx_frame));
    end

    // ------------------------------------------------------------------------
    // SPI host, mode 0
    // ------------------------------------------------------------------------

    task automatic spi(input logic read, input logic [6:0] address, input logic [15:0] data,
                       output logic [15:0] value);
        logic [31:0] word;
        word = {read, address, 8'h00, data};
        value = '0;
        spi_cs_n = 1'b0;
        spi_mosi = word[31];
        #(SCK_HALF);
        for (int n = 0; n < 32; n++) begin
            spi_sck = 1'b1;
            if (n >= 16)
                value = {value[14:0], spi_miso};
            else if (spi_miso !== 1'b0)
                fail($sformatf("spi_miso %b in bit %0d of the command", spi_miso, n));
            #(SCK_HALF);
            spi_sck = 1'b0;
            #(MOSI_DELAY);
            if (n < 31)
                spi_mosi = word[30 - n];
            #(SCK_HALF - MOSI_DELAY);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        if (!read && value !== 16'h0000)
            fail($sformatf("spi_miso carried %h during a write", value));
        #(2.0 * SCK_HALF);
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
        logic [15:0] unused;
        spi(1'b0, address, data, unused);
    endtask

    task automatic reg_expect(input logic [6:0] address, input logic [15:0] mask,
                              input logic [15:0] want, input string what);
        logic [15:0] value;
        spi(1'b1, address, 16'h0000, value);
        if ($isunknown(value) || (value & mask) != (want & mask))
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, value & mask, want & mask));
    endtask

    // ------------------------------------------------------------------------
    // tx_clk start
    // ------------------------------------------------------------------------

    int core_edges = 0;
    int tx_clk_start = -1;

    initial begin
        wait (release_time > 0.0);
        fork
            begin
                @(posedge tx_clk);
                tx_clk_start = core_edges;
            end
            forever begin
                @(posedge clk_a);
                core_edges++;
            end
        join_any
        disable fork;
    end

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        logic [15:0] status;

        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        phase_a  = $urandom_range(100, 7000) / 1000.0;
        phase_b  = $urandom_range(100, 8900) / 1000.0;
        phase_rx = $urandom_range(100, 28000) / 1000.0;

        // Power-up with every input unknown, then the board settles
        #(1.0);
        seeded = 1'b1;
        #(5.0);
        test_mode = 1'b0;
        scan_en   = 1'b0;
        spi_sck   = 1'b0;
        spi_mosi  = 1'b0;
        spi_cs_n  = 1'b1;
        rx_data   = '0;
        rx_frame  = 1'b0;
        rx_ramp   = 1'b0;
        #(10.0 + $urandom_range(0, 10000) / 1000.0);
        rst_n = 1'b0;

        #(RESET_ACTS);
        reset_acted = 1'b1;
        $display("reset acted at %.3f ns, %0d unknown output events before", $realtime, unknown_before);
        check_outputs("with rst_n low");
        if (tx_clk !== 1'b0)
            fail("tx_clk not low in reset");

        #(RESET_HOLD - RESET_ACTS + $urandom_range(0, 10000) / 1000.0);
        rst_n = 1'b1;
        release_time = $realtime;

        // First transaction after rst_n is a write, the second its read-back
        #(20.0);
        reg_write(REG_WDATA2, PATTERN);
        reg_expect(REG_WDATA2, 16'hFFFF, PATTERN, "first write after rst_n, read back");
        reg_expect(REG_ID, 16'hFFFF, 16'h7A3D, "ID");
        reg_expect(REG_CTRL, 16'h003F, 16'h0000, "CTRL after rst_n");
        reg_expect(REG_STATUS, 16'hFF0F, 16'h0000, "STATUS after rst_n");

        // Plan B with RX closed moves the mux, and back again
        reg_write(REG_CTRL, 16'h0001);
        #(1000.0);
        reg_expect(REG_STATUS, 16'h0003, 16'h0001, "STATUS on plan B");
        reg_write(REG_CTRL, 16'h0000);
        #(1000.0);
        reg_expect(REG_STATUS, 16'h0003, 16'h0000, "STATUS back on plan A");
        #(2000.0);

        if (tx_clk_start < 0 || tx_clk_start > TX_CLK_START)
            fail($sformatf("tx_clk started %0d core cycles after the release", tx_clk_start));
        $display("FIGURE fourstate_unknown_after_reset %0d", unknown_after);
        $display("FIGURE fourstate_tx_clk_start_cycles %0d", tx_clk_start);
        if (errors == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL: %0d errors", errors);
        $finish;
    end

    initial begin : watchdog
        #(100000.0);
        $display("FOURSTATE FAIL: watchdog");
        $finish;
    end

endmodule

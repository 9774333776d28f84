// ============================================================================
// chip_bench.svh : pads, clocks, RX and SPI for chip benches
// ============================================================================

// Included inside the bench module, after its own CHECK_NAME, WATCHDOG_TIME
// and MISO_IDLE_CHECK.

    localparam real PERIOD_A   = 7.142;
    localparam real PERIOD_B   = 8.928;
    localparam real RX_VALID   = 4.0;
    localparam real TRANSFER   = 2.0 * PERIOD_A;
    localparam real SCK_HALF   = 50.0;
    localparam real MOSI_DELAY = 20.0;
    localparam int  CHANNELS   = 512;

    localparam logic [6:0]  REG_ID         = 7'h00;
    localparam logic [6:0]  REG_CTRL       = 7'h01;
    localparam logic [6:0]  REG_STATUS     = 7'h02;
    localparam logic [15:0] CTRL_RX_ENABLE = 16'h0004;

    // ------------------------------------------------------------------------
    // Pads
    // ------------------------------------------------------------------------

    // Inputs other than the clocks start unknown, as at power-up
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

    int  seed = 1;
    int  errors = 0;
    bit  seeded = 1'b0;
    bit  released = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %.3f ns: %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    // Every SRAM word starts at zero, so that every channel holds one
    // constant tone and no lane computes on unknown state
    task automatic clear_srams();
        for (int w = 0; w < 256; w++) begin
            dut.u_lane0.u_sram_tone.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = '0;
            dut.u_lane0.u_sram_track.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = '0;
            dut.u_lane0.u_sram_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w]   = '0;
            dut.u_lane1.u_sram_tone.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = '0;
            dut.u_lane1.u_sram_track.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = '0;
            dut.u_lane1.u_sram_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w]   = '0;
            dut.u_lane2.u_sram_tone.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = '0;
            dut.u_lane2.u_sram_track.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = '0;
            dut.u_lane2.u_sram_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w]   = '0;
            dut.u_lane3.u_sram_tone.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = '0;
            dut.u_lane3.u_sram_track.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = '0;
            dut.u_lane3.u_sram_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w]   = '0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real phase_a;
    real phase_b;
    real phase_rx;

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

    // ------------------------------------------------------------------------
    // RX card
    // ------------------------------------------------------------------------

    real rx_drive_time;

    // One transfer, ending on an rx_clk edge. A negative channel is an idle
    // transfer, and the pins are unknown outside the valid window.
    task automatic rx_transfer(input int channel, input logic ramp);
        #(TRANSFER - 2.0 * RX_VALID);
        rx_data  = (channel >= 0) ? 24'($urandom) : 24'd0;
        rx_frame = (channel == 0);
        rx_ramp  = ramp;
        rx_drive_time = $realtime;
        #(RX_VALID);
        rx_clk = ~rx_clk;
        #(RX_VALID);
        rx_data  = 'x;
        rx_frame = 1'bx;
        rx_ramp  = 1'bx;
    endtask

    // ------------------------------------------------------------------------
    // SPI host, mode 0
    // ------------------------------------------------------------------------

    real cs_fall_time;
    int  sck_rises = 0;

    // With MISO_IDLE_CHECK set, spi_miso must also be 0 on the rising edges
    // before the data and after the transaction
    task automatic spi(input logic read, input logic [6:0] address, input logic [15:0] data,
                       output logic [15:0] value);
        logic [31:0] word;
        word = {read, address, 8'h00, data};
        value = '0;
        sck_rises = 0;
        cs_fall_time = $realtime;
        spi_cs_n = 1'b0;
        spi_mosi = word[31];
        #(SCK_HALF);
        for (int n = 0; n < 32; n++) begin
            spi_sck = 1'b1;
            sck_rises++;
            if (n >= 16)
                value = {value[14:0], spi_miso};
            else if (MISO_IDLE_CHECK && spi_miso !== 1'b0)
                fail($sformatf("spi_miso is %b at rising edge %0d", spi_miso, n + 1));
            #(SCK_HALF);
            spi_sck = 1'b0;
            #(MOSI_DELAY);
            if (n < 31)
                spi_mosi = word[30 - n];
            #(SCK_HALF - MOSI_DELAY);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SCK_HALF);
        if (MISO_IDLE_CHECK && spi_miso !== 1'b0)
            fail($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
    endtask

    // ------------------------------------------------------------------------
    // Power-up and reset
    // ------------------------------------------------------------------------

    task automatic power_up();
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        phase_a  = $urandom_range(100, 7000) / 1000.0;
        phase_b  = $urandom_range(100, 8900) / 1000.0;
        phase_rx = $urandom_range(100, 28000) / 1000.0;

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
        clear_srams();

        #(10.0 + $urandom_range(0, 10000) / 1000.0);
        rst_n = 1'b0;
        #(400.0 + $urandom_range(0, 10000) / 1000.0);
        rst_n = 1'b1;
        #(20.0);
        released = 1'b1;
        $display("reset released at %.3f ns", $realtime);
    endtask

    initial begin : watchdog
        #(WATCHDOG_TIME);
        $display("%s FAIL: watchdog", CHECK_NAME);
        $finish;
    end

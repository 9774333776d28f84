// ============================================================================
// spi_read_tb.sv : register reads that change during the command
// ============================================================================

`timescale 1ns/1ps

module spi_read_tb;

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

    // The RX change is placed midway between the 10th and 11th rising SCK
    // edges, well after the sample at the 8th and well before the 15th.
    localparam int  CHANGE_RISE = 10;
    localparam real CHANGE_TIME = SCK_HALF + (CHANGE_RISE - 1) * 2.0 * SCK_HALF + SCK_HALF;
    localparam int  END_LEAD    = int'(CHANGE_TIME / TRANSFER);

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

    int    seed = 1;
    int    errors = 0;
    int    reads = 0;
    int    wrong = 0;
    string wrong_reads = "";
    bit    seeded = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %.3f ns: %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    // Every SRAM word starts at zero, so that no lane computes on unknown
    // channel state while the frame passes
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

    // One transfer on each rx_clk edge, idle until frame_request is set, then
    // one frame of 512 channels with the marker on channel 511. The pins are
    // unknown outside the valid window.
    bit  frame_request = 1'b0;
    int  channel = -1;
    int  frames_sent = 0;
    real first_time;
    real last_time;

    initial begin : card
        int position;
        position = -1;
        wait (seeded);
        #(phase_rx);
        forever begin
            if (position < 0 && frame_request) begin
                frame_request = 1'b0;
                position = 0;
            end
            channel = position;

            #(TRANSFER - 2.0 * RX_VALID);
            rx_data  = (channel >= 0) ? 24'($urandom) : 24'd0;
            rx_frame = (channel == 0);
            rx_ramp  = (channel == CHANNELS - 1);
            if (channel == 0)
                first_time = $realtime;
            if (channel == CHANNELS - 1)
                last_time = $realtime;
            #(RX_VALID);
            rx_clk = ~rx_clk;
            #(RX_VALID);
            rx_data  = 'x;
            rx_frame = 1'bx;
            rx_ramp  = 1'bx;

            if (channel == CHANNELS - 1) begin
                frames_sent++;
                position = -1;
            end else if (channel >= 0) begin
                position++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // SPI host, mode 0
    // ------------------------------------------------------------------------

    real start_time;
    int  sck_rises = 0;

    // spi_miso is checked for 0 on the rising edges before the data and
    // after the transaction, as well as sampled for the data
    task automatic spi(input logic read, input logic [6:0] address, input logic [15:0] data,
                       output logic [15:0] value);
        logic [31:0] word;
        word = {read, address, 8'h00, data};
        value = '0;
        sck_rises = 0;
        start_time = $realtime;
        spi_cs_n = 1'b0;
        spi_mosi = word[31];
        #(SCK_HALF);
        for (int n = 0; n < 32; n++) begin
            spi_sck = 1'b1;
            sck_rises++;
            if (n >= 16)
                value = {value[14:0], spi_miso};
            else if (spi_miso !== 1'b0)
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
        if (spi_miso !== 1'b0)
            fail($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
    endtask

    task automatic check_read(input string name, input logic [6:0] address, input logic [15:0] expected);
        logic [15:0] value;
        spi(1'b1, address, 16'h0000, value);
        reads++;
        $display("read %-11s address %02h expected %04h seen %04h %s",
                 name, address, expected, value, (value === expected) ? "ok" : "WRONG");
        if (value !== expected) begin
            wrong++;
            if (wrong > 1)
                wrong_reads = {wrong_reads, ", "};
            wrong_reads = {wrong_reads, name};
            fail($sformatf("%s read of %02h expected %04h seen %04h", name, address, expected, value));
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        logic [15:0] value;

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
        $display("reset released at %.3f ns", $realtime);

        // Static reads
        check_read("ID", REG_ID, 16'h7A3D);
        spi(1'b0, REG_CTRL, CTRL_RX_ENABLE, value);
        #(1000.0);
        check_read("idle", REG_STATUS, 16'h0000);

        // In frame rises during the read
        fork
            check_read("frame start", REG_STATUS, 16'h0000);
            begin
                wait (sck_rises == CHANGE_RISE);
                #(SCK_HALF);
                frame_request = 1'b1;
            end
        join
        $display("channel 0 sent %.1f ns after spi_cs_n fell", first_time - start_time);

        check_read("in frame", REG_STATUS, 16'h0004);

        // In frame falls during the read, before the marker is counted
        if (channel > CHANNELS - 1 - END_LEAD || channel < 0)
            fail($sformatf("frame end read started late, at channel %0d", channel));
        wait (channel == CHANNELS - 1 - END_LEAD);
        check_read("frame end", REG_STATUS, 16'h0004);
        $display("channel 511 sent %.1f ns after spi_cs_n fell", last_time - start_time);

        #(1000.0);
        check_read("after frame", REG_STATUS, 16'h0100);

        if (frames_sent != 1)
            fail($sformatf("%0d frames sent", frames_sent));
        if (errors == 0)
            $display("SPI READ PASS: %0d reads", reads);
        else if (wrong == 0)
            $display("SPI READ FAIL: %0d errors", errors);
        else
            $display("SPI READ FAIL: %0d of %0d reads wrong: %s", wrong, reads, wrong_reads);
        $finish;
    end

    initial begin : watchdog
        #(1.0e5);
        $display("SPI READ FAIL: watchdog");
        $finish;
    end

endmodule

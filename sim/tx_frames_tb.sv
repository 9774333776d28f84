// ============================================================================
// tx_frames_tb.sv : frames through the chip, counted at the TX pins
// ============================================================================

`timescale 1ns/1ps

module tx_frames_tb;

    localparam real PERIOD_A   = 7.142;
    localparam real PERIOD_B   = 8.928;
    localparam real RX_VALID   = 4.0;
    localparam real SCK_HALF   = 50.0;
    localparam real MOSI_DELAY = 20.0;
    localparam int  CHANNELS   = 512;

    localparam logic [6:0]  REG_ID         = 7'h00;
    localparam logic [6:0]  REG_CTRL       = 7'h01;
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
    int  frames = 16;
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

    // Every SRAM word starts at zero, which gives every channel one constant
    // tone, so that the tones at the pins are known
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

    // One transfer on each rx_clk edge. The pins are unknown outside the
    // valid window, and frames are separated by 0 to 3 idle transfers.
    bit card_go = 1'b0;
    int rx_frames = 0;

    initial begin : card
        int position;
        int gap;
        int channel;
        position = 0;
        gap = 0;
        wait (seeded);
        #(phase_rx);
        forever begin
            channel = -1;
            if (card_go && rx_frames < frames) begin
                if (position >= gap)
                    channel = position - gap;
                position++;
            end

            #(2.0 * PERIOD_A - 2.0 * RX_VALID);
            rx_data  = (channel >= 0) ? 24'($urandom) : 24'd0;
            rx_frame = (channel == 0);
            rx_ramp  = 1'b0;
            #(RX_VALID);
            rx_clk = ~rx_clk;
            #(RX_VALID);
            rx_data  = 'x;
            rx_frame = 1'bx;
            rx_ramp  = 1'bx;

            if (channel == CHANNELS - 1) begin
                rx_frames++;
                position = 0;
                gap = $urandom_range(0, 3);
            end
        end
    end

    // ------------------------------------------------------------------------
    // TX pins, as the card samples them on both tx_clk edges
    // ------------------------------------------------------------------------

    int tx_frames = 0;
    int tones = 0;
    int tone_run = 0;
    int unknown = 0;

    always @(posedge tx_clk or negedge tx_clk) begin
        if (released) begin
            if ($isunknown(tx_frame) || $isunknown(tx_tone) || $isunknown(tx_flux)) begin
                unknown++;
                fail($sformatf("TX pins unknown: frame %b tone %h flux %b", tx_frame, tx_tone, tx_flux));
            end
            if (tx_frame === 1'b1) begin
                if (tx_frames > 0 && tone_run != CHANNELS)
                    fail($sformatf("frame %0d ended after %0d tones", tx_frames - 1, tone_run));
                tx_frames++;
                tone_run = 0;
            end
            if (tx_tone !== 24'd0 && !$isunknown(tx_tone)) begin
                tones++;
                tone_run++;
            end
        end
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
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        logic [15:0] value;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("frames=%d", frames));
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

        spi(1'b1, REG_ID, 16'h0000, value);
        if (value !== 16'h7A3D)
            fail($sformatf("ID reads %h", value));
        spi(1'b0, REG_CTRL, CTRL_RX_ENABLE, value);
        #(1500.0);
        card_go = 1'b1;

        // Every frame in, then time for the last to leave
        wait (rx_frames == frames);
        #(2000.0);

        $display("tx_frame pulses %0d of %0d, tones %0d of %0d, %0d unknown TX samples",
                 tx_frames, frames, tones, frames * CHANNELS, unknown);
        if (tx_frames != frames)
            fail($sformatf("%0d tx_frame pulses for %0d frames", tx_frames, frames));
        else if (tone_run != CHANNELS)
            fail($sformatf("last frame ended after %0d tones", tone_run));
        if (tones != frames * CHANNELS)
            fail($sformatf("%0d tones for %0d samples", tones, frames * CHANNELS));
        if (errors == 0)
            $display("TX FRAMES PASS");
        else
            $display("TX FRAMES FAIL: %0d errors", errors);
        $finish;
    end

    initial begin : watchdog
        #(1.0e6);
        $display("TX FRAMES FAIL: watchdog");
        $finish;
    end

endmodule

// ============================================================================
// tx_frames_tb.sv : frames through the chip, counted at the TX pins
// ============================================================================

`timescale 1ns/1ps

module tx_frames_tb;

    localparam string CHECK_NAME      = "TX FRAMES";
    localparam real   WATCHDOG_TIME   = 1.0e6;
    localparam bit    MISO_IDLE_CHECK = 1'b0;

    `include "chip_bench.svh"

    int frames = 16;

    // ------------------------------------------------------------------------
    // RX card
    // ------------------------------------------------------------------------

    // Frames of 512 channels, separated by 0 to 3 idle transfers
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

            rx_transfer(channel, 1'b0);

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
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        logic [15:0] value;

        void'($value$plusargs("frames=%d", frames));
        power_up();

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

endmodule

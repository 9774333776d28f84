// ============================================================================
// spi_read_tb.sv : register reads that change during the command
// ============================================================================

`timescale 1ns/1ps

module spi_read_tb;

    localparam string CHECK_NAME      = "SPI READ";
    localparam real   WATCHDOG_TIME   = 1.0e5;
    localparam bit    MISO_IDLE_CHECK = 1'b1;

    `include "chip_bench.svh"

    // The RX change is placed midway between the 10th and 11th rising SCK
    // edges, well after the sample at the 8th and well before the 15th.
    localparam int  CHANGE_RISE = 10;
    localparam real CHANGE_TIME = SCK_HALF + (CHANGE_RISE - 1) * 2.0 * SCK_HALF + SCK_HALF;
    localparam int  END_LEAD    = int'(CHANGE_TIME / TRANSFER);

    int    reads = 0;
    int    wrong = 0;
    string wrong_reads = "";

    // ------------------------------------------------------------------------
    // RX card
    // ------------------------------------------------------------------------

    // Idle until frame_request is set, then one frame of 512 channels with
    // the marker on channel 511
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

            rx_transfer(channel, channel == CHANNELS - 1);

            if (channel == 0)
                first_time = rx_drive_time;
            if (channel == CHANNELS - 1) begin
                last_time = rx_drive_time;
                frames_sent++;
                position = -1;
            end else if (channel >= 0) begin
                position++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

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

        power_up();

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
        $display("channel 0 sent %.1f ns after spi_cs_n fell", first_time - cs_fall_time);

        check_read("in frame", REG_STATUS, 16'h0004);

        // In frame falls during the read, before the marker is counted
        if (channel > CHANNELS - 1 - END_LEAD || channel < 0)
            fail($sformatf("frame end read started late, at channel %0d", channel));
        wait (channel == CHANNELS - 1 - END_LEAD);
        check_read("frame end", REG_STATUS, 16'h0004);
        $display("channel 511 sent %.1f ns after spi_cs_n fell", last_time - cs_fall_time);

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

endmodule

// ============================================================================
// frd_lane_gain_tb.sv : GAIN write against a sample in flight
// ============================================================================

`timescale 1ns/1ps

module frd_lane_gain_tb #(
    parameter int SHARE = 8
);

    localparam int CHANNEL  = 3;
    localparam int INTERVAL = 8;
    localparam int SAMPLES  = 6;

    // ------------------------------------------------------------------------
    // Lane
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        smp_valid = 1'b0;
    logic [6:0]  smp_chan = '0;
    logic [23:0] smp_data = '0;
    logic        host_req = 1'b0;
    logic        host_we = 1'b0;
    logic [1:0]  host_sel = '0;
    logic [7:0]  host_addr = '0;
    logic [47:0] host_wdata = '0;

    logic        tone_valid;
    logic [23:0] tone_data;
    logic        flux_valid;
    logic [23:0] flux_data;
    logic        host_ack;
    logic [47:0] host_rdata;
    logic [3:0]  scan_out;

    always #3.571 clk = ~clk;

    // The instance name selects the SRAM models' image slots
    frd_lane #(
        .SHARE (SHARE)
    ) u_lane0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .smp_valid  (smp_valid),
        .smp_chan   (smp_chan),
        .smp_data   (smp_data),
        .smp_ramp   (1'b0),
        .tone_valid (tone_valid),
        .tone_data  (tone_data),
        .flux_req   (1'b0),
        .flux_chan  (7'd0),
        .flux_valid (flux_valid),
        .flux_data  (flux_data),
        .host_req   (host_req),
        .host_we    (host_we),
        .host_sel   (host_sel),
        .host_addr  (host_addr),
        .host_wdata (host_wdata),
        .host_ack   (host_ack),
        .host_rdata (host_rdata),
        .scan_en    (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Case
    // ------------------------------------------------------------------------

    // Inputs and both expected words come from the script, which takes the
    // words from the reference model
    logic [15:0] ramp_step;
    logic [15:0] gain_old;
    logic [15:0] gain_new;
    logic [47:0] coef_start;
    logic [23:0] sample;
    logic [23:0] other_sample;
    logic [47:0] word_old;
    logic [47:0] word_new;
    int          first_offset = 3;
    int          last_offset = 11;

    int cycle = 0;
    int errors = 0;

    always @(posedge clk)
        cycle++;

    task automatic fail(input string message);
        errors++;
        $display("FAIL SHARE %0d: %s", SHARE, message);
    endtask

    // ------------------------------------------------------------------------
    // Host port
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge, so the lane takes them at the next
    // rising edge. A request is held through the host_ack cycle.
    task automatic host_access(input bit write, input int sel, input int address, input logic [47:0] data,
                               output logic [47:0] value, output int ack_cycle);
        host_req   = 1'b1;
        host_we    = write;
        host_sel   = 2'(sel);
        host_addr  = 8'(address);
        host_wdata = data;
        ack_cycle  = -1;
        for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
            @(negedge clk);
            if (host_ack === 1'b1) begin
                ack_cycle = cycle;
                value = host_rdata;
                break;
            end
        end
        @(negedge clk);
        host_req = 1'b0;
        if (ack_cycle < 0)
            fail($sformatf("no host_ack for sel %0d word %0d", sel, address));
    endtask

    task automatic host_write(input int sel, input int address, input logic [47:0] data);
        logic [47:0] unused;
        int          ack_cycle;
        host_access(1'b1, sel, address, data, unused, ack_cycle);
    endtask

    task automatic host_read(input int sel, input int address, output logic [47:0] value);
        int ack_cycle;
        host_access(1'b0, sel, address, '0, value, ack_cycle);
    endtask

    // ------------------------------------------------------------------------
    // One run
    // ------------------------------------------------------------------------

    // Lane reset, lane registers and the channel's coefficient word, then
    // one frame whose channel 3 arrives in cycle s. The GAIN write rises in
    // cycle s + offset.
    task automatic run(input int offset);
        int          sample_cycle;
        int          write_ack;
        logic [47:0] unused;
        logic [47:0] word;
        logic [47:0] gain;

        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        host_write(3, 0, 48'(ramp_step));
        host_write(3, 1, 48'(gain_old));
        host_write(2, CHANNEL, coef_start);
        repeat (20) @(negedge clk);

        sample_cycle = -1;
        write_ack = -1;
        fork
            begin
                for (int channel = 0; channel < SAMPLES; channel++) begin
                    smp_valid = 1'b1;
                    smp_chan  = 7'(channel);
                    smp_data  = (channel == CHANNEL) ? sample : other_sample;
                    if (channel == CHANNEL)
                        sample_cycle = cycle;
                    @(negedge clk);
                    smp_valid = 1'b0;
                    repeat (INTERVAL - 1) @(negedge clk);
                end
            end
            begin
                wait (sample_cycle >= 0);
                repeat (offset) @(negedge clk);
                if (cycle != sample_cycle + offset)
                    fail($sformatf("GAIN write placed in cycle s + %0d, wanted s + %0d", cycle - sample_cycle, offset));
                host_access(1'b1, 3, 1, 48'(gain_new), unused, write_ack);
            end
        join
        repeat (40) @(negedge clk);

        host_read(3, 1, gain);
        host_read(2, CHANNEL, word);
        if (gain[15:0] !== gain_new)
            fail($sformatf("GAIN reads %04h after the write of %04h", gain[15:0], gain_new));
        if (word === word_old)
            $display("SHARE %0d: host_req in s + %0d, host_ack in s + %0d: word %012h, old kh for a1 and b1",
                     SHARE, offset, write_ack - sample_cycle, word);
        else if (word === word_new)
            $display("SHARE %0d: host_req in s + %0d, host_ack in s + %0d: word %012h, new kh for a1 and b1",
                     SHARE, offset, write_ack - sample_cycle, word);
        else
            fail($sformatf("host_req in s + %0d, host_ack in s + %0d: word %012h, expected %012h (old kh) or %012h (new kh)",
                           offset, write_ack - sample_cycle, word, word_old, word_new));
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        bit known;
        known = $value$plusargs("ramp_step=%h", ramp_step)
              & $value$plusargs("gain_old=%h", gain_old)
              & $value$plusargs("gain_new=%h", gain_new)
              & $value$plusargs("coef_start=%h", coef_start)
              & $value$plusargs("sample=%h", sample)
              & $value$plusargs("other_sample=%h", other_sample)
              & $value$plusargs("word_old=%h", word_old)
              & $value$plusargs("word_new=%h", word_new);
        void'($value$plusargs("first_offset=%d", first_offset));
        void'($value$plusargs("last_offset=%d", last_offset));
        if (!known) begin
            $display("LANE GAIN FAIL: case plusargs missing");
            $finish;
        end
        if (word_old === word_new) begin
            $display("LANE GAIN FAIL: the old and new kh give one word, so the case tells nothing");
            $finish;
        end

        #(1.0);
        tamarin_frd_tb_sram::judging = 1'b1;
        for (int offset = first_offset; offset <= last_offset; offset++)
            run(offset);

        if (tamarin_frd_tb_sram::collisions != 0)
            fail($sformatf("%0d SRAM port collisions", tamarin_frd_tb_sram::collisions));
        if (errors == 0)
            $display("LANE GAIN PASS: SHARE %0d, %0d runs", SHARE, last_offset - first_offset + 1);
        else
            $display("LANE GAIN FAIL: SHARE %0d, %0d errors", SHARE, errors);
        $finish;
    end

    initial begin : watchdog
        #(1.0e6);
        $display("LANE GAIN FAIL: watchdog");
        $finish;
    end

endmodule

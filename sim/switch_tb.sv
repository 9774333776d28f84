// ============================================================================
// switch_tb.sv : twenty plan switches under sustained traffic
// ============================================================================

`timescale 1ns/1ps

`ifndef CORE_CLOCK
`define CORE_CLOCK dut.core_clk
`endif

module switch_tb;

    localparam int    CHANNELS      = 512;
    localparam int    MAX_FRAMES    = 96;
    localparam real   PERIOD_A      = 7.142;
    localparam real   PERIOD_B      = 8.928;
    localparam real   PHASE_MIN     = 3.5;
    localparam real   LATENCY_MAX   = 36.0;
    localparam int    PAUSE_CYCLES  = 4;
    localparam real   SCK_HALF      = 50.0;
    localparam real   MOSI_DELAY    = 20.0;

    // A transaction that must end at a given time starts this much earlier
    localparam real   SPI_LEAD      = 3150.0;

    // Latest end of the arm write before the marker transfer
    localparam real   ARM_MARGIN    = 1000.0;

    localparam logic [6:0]  REG_ID        = 7'h00;
    localparam logic [6:0]  REG_CTRL      = 7'h01;
    localparam logic [6:0]  REG_STATUS    = 7'h02;
    localparam logic [6:0]  REG_HOST_ADDR = 7'h03;
    localparam logic [6:0]  REG_WDATA0    = 7'h04;
    localparam logic [6:0]  REG_HOST_CMD  = 7'h07;
    localparam logic [15:0] CTRL_ARM      = 16'h0002;
    localparam logic [15:0] CTRL_RUN      = 16'h0024;

    // ------------------------------------------------------------------------
    // Pads
    // ------------------------------------------------------------------------

    logic        clk_a = 1'b0;
    logic        clk_b = 1'b0;
    logic        rst_n = 1'b1;
    logic        rx_clk = 1'b0;
    logic [23:0] rx_data = '0;
    logic        rx_frame = 1'b0;
    logic        rx_ramp = 1'b0;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b0;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    wire         tx_clk;
    wire  [23:0] tx_tone;
    wire         tx_frame;
    wire  [1:0]  tx_flux;

    tamarin_frd dut (
        .clk_a     (clk_a),
        .clk_b     (clk_b),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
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

    // ------------------------------------------------------------------------
    // Case and bookkeeping
    // ------------------------------------------------------------------------

    string       folder = "build/simchecks/switch/case";
    int          seed = 1;
    int          errors = 0;
    int          frame_count;

    logic [47:0] sram_mem    [0:3*4*256-1];
    logic [19:0] frames_mem  [0:MAX_FRAMES];
    logic [23:0] tones_mem   [0:MAX_FRAMES*CHANNELS-1];
    logic [23:0] samples_mem [0:8*CHANNELS-1];
    logic [15:0] regs_mem    [0:1];

    function automatic real period(input int plan);
        return plan ? PERIOD_B : PERIOD_A;
    endfunction

    function automatic int frame_plan(input int frame);
        return int'(frames_mem[1 + frame][18]);
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 25)
            $display("FAIL %.3f ns: %s", $realtime, message);
        if (errors == 100) begin
            $display("stopped after %0d errors", errors);
            report();
        end
    endtask

    // ------------------------------------------------------------------------
    // SRAM contents
    // ------------------------------------------------------------------------

    // Loading every channel over SPI would take tens of milliseconds, so the
    // macros' arrays are written directly before reset.
    task automatic load_srams();
        for (int w = 0; w < 256; w++) begin
`ifdef NETLIST
            dut.u_lane0.\u_sram_tone.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = sram_mem[0 * 256 + w][31:0];
            dut.u_lane0.\u_sram_track.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = sram_mem[1 * 256 + w][31:0];
            dut.u_lane0.\u_sram_coef.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[w]   = sram_mem[2 * 256 + w];
            dut.u_lane1.\u_sram_tone.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = sram_mem[3 * 256 + w][31:0];
            dut.u_lane1.\u_sram_track.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = sram_mem[4 * 256 + w][31:0];
            dut.u_lane1.\u_sram_coef.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[w]   = sram_mem[5 * 256 + w];
            dut.u_lane2.\u_sram_tone.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = sram_mem[6 * 256 + w][31:0];
            dut.u_lane2.\u_sram_track.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = sram_mem[7 * 256 + w][31:0];
            dut.u_lane2.\u_sram_coef.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[w]   = sram_mem[8 * 256 + w];
            dut.u_lane3.\u_sram_tone.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = sram_mem[9 * 256 + w][31:0];
            dut.u_lane3.\u_sram_track.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = sram_mem[10 * 256 + w][31:0];
            dut.u_lane3.\u_sram_coef.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[w]   = sram_mem[11 * 256 + w];
`else
            dut.u_lane0.u_sram_tone.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = sram_mem[0 * 256 + w][31:0];
            dut.u_lane0.u_sram_track.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = sram_mem[1 * 256 + w][31:0];
            dut.u_lane0.u_sram_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w]   = sram_mem[2 * 256 + w];
            dut.u_lane1.u_sram_tone.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = sram_mem[3 * 256 + w][31:0];
            dut.u_lane1.u_sram_track.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = sram_mem[4 * 256 + w][31:0];
            dut.u_lane1.u_sram_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w]   = sram_mem[5 * 256 + w];
            dut.u_lane2.u_sram_tone.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = sram_mem[6 * 256 + w][31:0];
            dut.u_lane2.u_sram_track.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = sram_mem[7 * 256 + w][31:0];
            dut.u_lane2.u_sram_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w]   = sram_mem[8 * 256 + w];
            dut.u_lane3.u_sram_tone.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w]  = sram_mem[9 * 256 + w][31:0];
            dut.u_lane3.u_sram_track.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = sram_mem[10 * 256 + w][31:0];
            dut.u_lane3.u_sram_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w]   = sram_mem[11 * 256 + w];
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // Pad clocks
    // ------------------------------------------------------------------------

    // A clock that is not selected can have one low phase stretched, which
    // moves its phase against the other clock before the next switch.
    bit  seeded = 1'b0;
    real phase_a;
    real phase_b;
    real phase_rx;
    real stretch_a = 0.0;
    real stretch_b = 0.0;

    initial begin
        wait (seeded);
        #(phase_a);
        forever begin
            #(PERIOD_A / 2.0);
            clk_a = ~clk_a;
            if (!clk_a && stretch_a > 0.0) begin
                #(stretch_a);
                stretch_a = 0.0;
            end
        end
    end

    initial begin
        wait (seeded);
        #(phase_b);
        forever begin
            #(PERIOD_B / 2.0);
            clk_b = ~clk_b;
            if (!clk_b && stretch_b > 0.0) begin
                #(stretch_b);
                stretch_b = 0.0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // RX card
    // ------------------------------------------------------------------------

    bit   card_go = 1'b0;
    int   card_plan = 0;
    int   rx_frames = 0;
    real  frame_start [0:MAX_FRAMES-1];
    real  capture     [0:MAX_FRAMES-1][0:CHANNELS-1];

    initial begin : card
        int   frame;
        int   position;
        int   channel;
        int   gap;
        logic [19:0] row;
        logic [23:0] data;
        logic        flag;
        logic        ramp;
        logic        switch_after;
        real  half;
        real  valid;
        frame = 0;
        position = 0;
        wait (seeded);
        #(phase_rx);
        forever begin
            half  = 2.0 * period(card_plan);
            valid = card_plan ? 5.0 : 4.0;

            // Junk outside frames, one channel inside
            data = 24'($urandom);
            flag = 1'b0;
            ramp = ($urandom_range(0, 7) == 0);
            switch_after = 1'b0;
            channel = -1;
            if (card_go && frame < frame_count) begin
                row = frames_mem[1 + frame];
                gap = int'(row[15:0]);
                if (position >= gap) begin
                    channel = position - gap;
                    data = samples_mem[(frame % 8) * CHANNELS + channel];
                    flag = (channel == 0);
                    if (channel == 0)
                        ramp = row[16];
                    else if (channel == CHANNELS - 1)
                        ramp = row[17];
                    else
                        ramp = ($urandom_range(0, 15) == 0);
                    switch_after = (channel == CHANNELS - 1) && row[17];
                end
                position++;
            end

            #(half - 2.0 * valid);
            rx_data  = data;
            rx_frame = flag;
            rx_ramp  = ramp;
            #(valid);
            rx_clk = ~rx_clk;

            if (channel == 0) begin
                frame_start[frame] = $realtime;
                rx_frames++;
            end
            if (channel >= 0)
                capture[frame][channel] = $realtime;
            if (channel == CHANNELS - 1) begin
                frame++;
                position = 0;
            end

            #(valid);
            rx_data  = 24'($urandom);
            rx_frame = 1'($urandom_range(0, 1));
            rx_ramp  = 1'($urandom_range(0, 1));
            if (switch_after)
                card_plan = 1 - card_plan;
        end
    end

    // ------------------------------------------------------------------------
    // Core clock at the mux output
    // ------------------------------------------------------------------------

    bit  released = 1'b0;
    real core_last_edge = 0.0;
    real core_last_low = 0.0;
    real core_min_high = 1.0e9;
    real core_min_low = 1.0e9;
    real core_max_pause = 0.0;

    // The pause of a switch is the low phase ahead of the first cycle of
    // the new clock, and the high phase after it tells which clock that is.
    always @(`CORE_CLOCK) begin
        real interval;
        int  plan;
        if (released && core_last_edge > 0.0) begin
            interval = $realtime - core_last_edge;
            if (interval < PHASE_MIN && `CORE_CLOCK)
                fail($sformatf("core clock low phase of %.3f ns", interval));
            if (interval < PHASE_MIN && !`CORE_CLOCK)
                fail($sformatf("core clock high phase of %.3f ns", interval));
            if (`CORE_CLOCK) begin
                core_last_low = interval;
                if (interval < core_min_low)
                    core_min_low = interval;
            end else begin
                if (interval < core_min_high)
                    core_min_high = interval;
                plan = (interval > (PERIOD_A + PERIOD_B) / 4.0) ? 1 : 0;
                if (core_last_low > core_max_pause)
                    core_max_pause = core_last_low;
                if (core_last_low > PAUSE_CYCLES * period(plan))
                    fail($sformatf("core clock paused %.3f ns before a cycle of plan %s", core_last_low, plan ? "B" : "A"));
            end
        end
        core_last_edge = $realtime;
    end

    // ------------------------------------------------------------------------
    // TX monitor
    // ------------------------------------------------------------------------

    int  tx_frames = 0;
    int  tx_frame_index = -1;
    int  tx_slot = 0;
    bit  tx_in_frame = 1'b0;
    int  tones_seen = 0;
    int  tones_right = 0;
    int  tones_extra = 0;
    real worst_latency = 0.0;
    real last_tx_edge = 0.0;

    task automatic tx_tone_check();
        int  frame;
        real latency;
        logic [23:0] want;
        frame = tx_frame_index;
        want = tones_mem[frame * CHANNELS + tx_slot];
        tones_seen++;
        if (tx_tone === want)
            tones_right++;
        else
            fail($sformatf("frame %0d channel %0d: tone %h, expected %h", frame, tx_slot, tx_tone, want));
        latency = ($realtime - capture[frame][tx_slot]) / period(frame_plan(frame));
        if (latency > worst_latency)
            worst_latency = latency;
        if (latency > LATENCY_MAX)
            fail($sformatf("loop latency %.2f cycles, frame %0d channel %0d", latency, frame, tx_slot));
    endtask

    always @(posedge tx_clk or negedge tx_clk) begin
        real interval;
        real expected;
        if (released) begin
            interval = $realtime - last_tx_edge;
            if (tx_in_frame && tx_slot > 0) begin
                expected = 2.0 * period(frame_plan(tx_frame_index));
                if (interval > expected * 1.01 || interval < expected * 0.99)
                    fail($sformatf("tx_clk phase of %.3f ns inside frame %0d", interval, tx_frame_index));
            end
            last_tx_edge = $realtime;

            if (tx_frame === 1'b1) begin
                if (tx_in_frame)
                    fail($sformatf("frame %0d cut at channel %0d", tx_frame_index, tx_slot));
                tx_frame_index = tx_frames;
                tx_frames++;
                tx_slot = 0;
                tx_in_frame = (tx_frame_index < frame_count);
                if (!tx_in_frame)
                    fail("more frames on TX than were sent");
            end else if (tx_in_frame && tx_tone === 24'd0) begin
                fail($sformatf("hole in frame %0d at channel %0d", tx_frame_index, tx_slot));
                tx_in_frame = 1'b0;
            end

            if (tx_in_frame) begin
                tx_tone_check();
                tx_slot++;
                if (tx_slot == CHANNELS)
                    tx_in_frame = 1'b0;
            end else if (tx_tone !== 24'd0) begin
                tones_extra++;
                fail($sformatf("tone %h outside a frame", tx_tone));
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

    task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
        logic [15:0] unused;
        spi(1'b0, address, data, unused);
    endtask

    task automatic reg_expect(input logic [6:0] address, input logic [15:0] mask,
                              input logic [15:0] want, input string what);
        logic [15:0] value;
        spi(1'b1, address, 16'h0000, value);
        if ((value & mask) != (want & mask))
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, value & mask, want & mask));
    endtask

    task automatic wait_until(input real when);
        if (when > $realtime)
            #(when - $realtime);
    endtask

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    int switches_done = 0;

    task automatic report();
        $display("switches %0d, frames %0d, tones %0d seen, %0d right",
                 switches_done, frame_count, tones_seen, tones_right);
        $display("FIGURE switch_count %0d", switches_done);
        $display("FIGURE switch_core_min_high_ns %.3f", core_min_high);
        $display("FIGURE switch_core_min_low_ns %.3f", core_min_low);
        $display("FIGURE switch_core_min_phase_ns %.3f", core_min_high < core_min_low ? core_min_high : core_min_low);
        $display("FIGURE switch_core_max_pause_ns %.3f", core_max_pause);
        $display("FIGURE switch_samples_lost %0d", frame_count * CHANNELS - tones_right);
        $display("FIGURE switch_tones_extra %0d", tones_extra);
        $display("FIGURE switch_loop_latency_cycles %.2f", worst_latency);
        if (errors == 0)
            $display("SWITCH PASS");
        else
            $display("SWITCH FAIL: %0d errors", errors);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        int   plan;
        int   first;
        int   marker;
        int   switches;
        real  latest;
        real  earliest;
        real  arm_end;
        real  stretch;
        logic [19:0] row;

        void'($value$plusargs("case=%s", folder));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $readmemh({folder, "/switch_sram.hex"}, sram_mem);
        $readmemh({folder, "/switch_frames.hex"}, frames_mem);
        $readmemh({folder, "/switch_tones.hex"}, tones_mem);
        $readmemh({folder, "/switch_samples.hex"}, samples_mem);
        $readmemh({folder, "/switch_lane_regs.hex"}, regs_mem);
        frame_count = int'(frames_mem[0]);
        if (frame_count <= 0 || frame_count > MAX_FRAMES || $isunknown(tones_mem[frame_count * CHANNELS - 1])) begin
            $display("SWITCH FAIL: case files in %s missing or short", folder);
            $finish;
        end
        load_srams();
        phase_a  = $urandom_range(0, 7000) / 1000.0;
        phase_b  = $urandom_range(0, 8900) / 1000.0;
        phase_rx = $urandom_range(100, 29000) / 1000.0;
        seeded = 1'b1;

        // Reset, then the lane registers through the host port
        #(1.0);
        spi_cs_n = 1'b1;
        #(1.0);
        rst_n = 1'b0;
        #(200.0 + $urandom_range(0, 10000) / 1000.0);
        rst_n = 1'b1;
        released = 1'b1;
        #(300.0);
        reg_expect(REG_ID, 16'hFFFF, 16'h7A3D, "ID");
        reg_write(REG_WDATA0 + 1, 16'h0000);
        reg_write(REG_WDATA0 + 2, 16'h0000);
        for (int lane = 0; lane < 4; lane++) begin
            for (int word = 0; word < 2; word++) begin
                reg_write(REG_HOST_ADDR, {4'h0, 2'(lane), 2'd3, 8'(word)});
                reg_write(REG_WDATA0, regs_mem[word]);
                reg_write(REG_HOST_CMD, 16'h0003);
            end
        end
        reg_expect(REG_HOST_CMD, 16'h0001, 16'h0000, "HOST_CMD.busy after the lane registers");

        // Sustained traffic from here on
        reg_write(REG_CTRL, CTRL_RUN);
        #(2000.0);
        card_go = 1'b1;

        // Each switch is armed at a random time in its plan period, after
        // the idle pad clock has been moved by a random part of its period.
        plan = 0;
        first = 0;
        switches = 0;
        for (int frame = 0; frame < frame_count; frame++) begin
            row = frames_mem[1 + frame];
            if (!row[17])
                continue;
            marker = frame;
            wait (rx_frames > first);
            if (switches > 0)
                reg_expect(REG_STATUS, 16'h0003, 16'(plan), $sformatf("STATUS after switch %0d", switches));
            stretch = $urandom_range(0, 1000) / 1000.0 * period(1 - plan);
            if (plan == 0)
                stretch_b = stretch;
            else
                stretch_a = stretch;

            latest = frame_start[first] + ((marker - first) * CHANNELS + CHANNELS - 1) * 2.0 * period(plan)
                     - ARM_MARGIN;
            earliest = $realtime + SPI_LEAD + 100.0;
            if (earliest > latest)
                fail($sformatf("no time to arm switch %0d", switches + 1));
            arm_end = earliest + $urandom_range(0, 1000) / 1000.0 * (latest - earliest);
            wait_until(arm_end - SPI_LEAD);
            reg_write(REG_CTRL, CTRL_RUN | CTRL_ARM | 16'(1 - plan));
            if ($realtime > latest + 2.0 * SCK_HALF)
                fail($sformatf("arm write of switch %0d ended %.1f ns late", switches + 1, $realtime - latest));

            $display("switch %0d to plan %s: armed %.1f ns before the marker, idle clock moved %.3f ns",
                     switches + 1, plan ? "A" : "B", latest + ARM_MARGIN - $realtime, stretch);
            plan = 1 - plan;
            first = marker + 1;
            switches++;
            switches_done = switches;
        end

        // Every frame out, then the final state
        fork
            wait (tx_frames >= frame_count && !tx_in_frame);
            #(50000.0);
        join_any
        disable fork;
        #(2000.0);
        reg_expect(REG_STATUS, 16'hFF03, 16'(plan), "STATUS at the end");
        reg_expect(REG_CTRL, 16'h003F, CTRL_RUN | 16'(plan), "CTRL at the end");

        if (tx_frames != frame_count)
            fail($sformatf("%0d frames on TX for %0d sent", tx_frames, frame_count));
        if (switches != 20)
            fail($sformatf("%0d switches in the case, 20 required", switches));
        report();
    end

    initial begin : watchdog
        #(2.0e6);
        fail("watchdog after 2 ms");
        report();
    end

endmodule

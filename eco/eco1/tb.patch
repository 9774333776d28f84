--- a/tb/tamarin_frd_tb.sv
+++ b/tb/tamarin_frd_tb.sv
@@ -203,6 +203,7 @@
     int  rx_case_frames = 0;     // scheduled frames sent
     int  ramps_sent = 0;
     int  last_channel = -1;
+    bit  rx_clock_held = 1'b0;
     event rx_frame_started;
 
     real frame_start [0:MAX_FRAMES-1];
@@ -247,6 +248,7 @@
         wait (seeded);
         #(phase_rx);
         forever begin
+            wait (!rx_clock_held);
             half  = 2.0 * core_period(card_plan);
             valid = card_plan ? 5.0 : 4.0;
             if (rx_pending > 0) begin
@@ -433,6 +435,8 @@
     int  last_matched = -1;
     bit  frame_done [0:MAX_FRAMES-1];
     bit  frame_seen [0:MAX_FRAMES-1];
+    int  tx_length  [0:MAX_FRAMES-1];
+    real tx_end     [0:MAX_FRAMES-1];
 
     bit [1:0] flux_queue [$];
     int       flux_pending = 0;
@@ -604,10 +608,16 @@
             if (tx_frame) begin
                 if (tx_in_frame && frame_class(tx_rx_frame) == REQUIRED)
                     fail($sformatf("TX frame of RX frame %0d cut at slot %0d", tx_rx_frame, tx_slot));
+                if (tx_in_frame)
+                    tx_length[tx_rx_frame] = tx_slot;
+                if (tx_in_frame)
+                    tx_end[tx_rx_frame] = last_tone_time;
                 tx_start_frame();
             end else if (tx_in_frame && tx_tone == '0) begin
                 if (frame_class(tx_rx_frame) == REQUIRED)
                     fail($sformatf("hole in the TX frame of RX frame %0d at slot %0d", tx_rx_frame, tx_slot));
+                tx_length[tx_rx_frame] = tx_slot;
+                tx_end[tx_rx_frame] = last_tone_time;
                 tx_in_frame = 0;
             end
 
@@ -616,6 +626,8 @@
                 tx_slot++;
                 if (tx_slot == CHANNELS) begin
                     frame_done[tx_rx_frame] = 1'b1;
+                    tx_length[tx_rx_frame] = CHANNELS;
+                    tx_end[tx_rx_frame] = $realtime;
                     tx_in_frame = 0;
                 end
             end else if (tx_tone != '0) begin
@@ -738,7 +750,7 @@
                     flux_take(12, word);
                     words++;
                     index = compared_index(k);
-                    if (index >= 0) begin
+                    if (index >= 0 && !skip[k]) begin
                         want = flux_mem[2 + records_parsed * (width + 1) + 1 + index];
                         if (word[23:0] != want[23:0])
                             fail($sformatf("flux word %0d of record %0d: %06h, expected %06h", k, records_parsed, word[23:0], want[23:0]));
@@ -1367,6 +1379,436 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Sticky status clears
+    // ------------------------------------------------------------------------
+
+    // Lane latency L of the specification, which places the dealing of a
+    // channel L core cycles before its tone's tx_clk edge (within a cycle)
+    localparam int LANE_LATENCY = 18;
+
+    // Writes take effect about this many core cycles after the 32nd edge
+    localparam int COMMIT_CYCLES = 3;
+
+    // Time from a channel's capture to its tone's tx_clk edge
+    real tone_delay = 0.0;
+
+    // Rows built in place: plan, ramp on channel 0, marker on channel 511 and
+    // leading gap of each case frame
+    task automatic clear_rows(input int frames, input int plan);
+        frame_count = frames;
+        for (int m = 0; m < frames; m++)
+            frames_mem[1 + m] = {1'b0, 1'(plan), 2'b00, 16'd0};
+    endtask
+
+    task automatic row_ramp(input int m);
+        frames_mem[1 + m][16] = 1'b1;
+    endtask
+
+    task automatic row_marker(input int m);
+        frames_mem[1 + m][17] = 1'b1;
+    endtask
+
+    task automatic row_gap(input int m, input int gap);
+        frames_mem[1 + m][15:0] = 16'(gap);
+    endtask
+
+    task automatic rows_plan(input int first, input int plan);
+        for (int m = first; m < frame_count; m++)
+            frames_mem[1 + m][18] = 1'(plan);
+    endtask
+
+    task automatic wait_frame(input int case_frame);
+        wait (rx_case_frames > case_frame);
+    endtask
+
+    // Middle of the first core cycle that starts at or after a time, so that
+    // an SCK edge placed there is one whole cycle from the next
+    function automatic real core_middle(input real when, input int plan);
+        real period;
+        real first;
+        period = core_period(plan);
+        first = (plan ? phase_b : phase_a) + period / 2.0;
+        return first + $ceil((when - first) / period) * period + period / 2.0;
+    endfunction
+
+    // Case frame sent at the plan A rate while the core runs plan B, so the
+    // FIFO overflows once in it. Frames near it have no latency bound.
+    task automatic fast_frame(input int m);
+        int untimed;
+        wait (rx_case_frames == m && last_channel == CHANNELS - 1);
+        card_plan = 0;
+        untimed = open_window(UNTIMED, $realtime);
+        wait (rx_case_frames == m + 1 && last_channel == CHANNELS - 1);
+        card_plan = 1;
+        window_end[untimed] = $realtime + 100.0;
+    endtask
+
+    // Capture to tone edge of channel 511 in a whole frame, for the plan
+    // the core and card run now
+    task automatic measure_tone_delay(input int m);
+        int frame;
+        wait_frame(m);
+        frame = case_frame_global[m];
+        wait_tx_length(frame);
+        if (tx_length[frame] != CHANNELS) begin
+            fail($sformatf("case frame %0d did not come out whole for the timing reference", m));
+            return;
+        end
+        tone_delay = tx_end[frame] - capture[frame][CHANNELS - 1];
+    endtask
+
+    task automatic wait_tx_length(input int frame);
+        real limit;
+        limit = $realtime + 30000.0;
+        while (tx_length[frame] < 0 && $realtime < limit)
+            #(50.0);
+    endtask
+
+    // Core cycle in which channel 511 of a started case frame is dealt
+    function automatic real marker_dealt(input int m, input int plan);
+        return frame_start[case_frame_global[m]] + (CHANNELS - 1) * 2.0 * core_period(plan)
+               + tone_delay - LANE_LATENCY * core_period(plan);
+    endfunction
+
+    // Chip in plan B, all channel words zero, tones checked only for their
+    // amplitude, and a few registers loaded to show that a clear leaves them
+    task automatic clear_startup(input logic [15:0] flags);
+        int forbid;
+        for (int k = 0; k < CHANNELS; k++)
+            skip[k] = 1'b1;
+        for (int n = 1; n <= tamarin_frd_tb_sram::MACROS * tamarin_frd_tb_sram::WORDS; n++)
+            image_mem[n] = '0;
+
+        forbid = open_window(FORBIDDEN, 0.0);
+        card_plan = 1;
+        stray_frames = 1'b1;
+        chip_reset();
+        #(300.0);
+        reg_write(REG_CTRL, CTRL_PLAN);
+        reg_expect(REG_STATUS, 16'hFF0B, 16'h0001, "STATUS in plan B with RX closed");
+        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h0000, "FLUX_COUNT after rst_n");
+        load_image();
+        reg_write(REG_HOST_ADDR, 16'h0A5C);
+        reg_write(REG_WDATA0, 16'h3C96);
+        open_rx(flags | CTRL_PLAN, forbid);
+    endtask
+
+    task automatic clear_unchanged(input logic [15:0] flags, input string what);
+        reg_expect(REG_CTRL, 16'h003F, flags, {"CTRL after ", what});
+        reg_expect(REG_HOST_ADDR, 16'h0FFF, 16'h0A5C, {"HOST_ADDR after ", what});
+        reg_expect(REG_WDATA0, 16'hFFFF, 16'h3C96, {"HOST_WDATA0 after ", what});
+    endtask
+
+    task automatic run_clear_status();
+        localparam int SWEEP_MARKERS = 35;
+        localparam int SWEEP_FAST = 54;
+        localparam int OVERFLOW_OFFSETS [6] = '{-100, -30, -8, 0, 8, 40};
+        logic [15:0] flags;
+        logic [15:0] status;
+        logic [15:0] count;
+        logic [15:0] value;
+        int outcome [-8:8];
+        int last_shown;
+        int first_cleared;
+        int drop;
+        int frame;
+        real dealt;
+        real edge32;
+        real arrival;
+        real earliest;
+        real latest;
+
+        // Schedule
+        clear_rows(68, 1);
+        row_ramp(2);
+        row_marker(3);
+        row_marker(4);
+        row_ramp(6);
+        row_gap(9, 32);
+        row_ramp(22);
+        row_marker(23);
+        row_gap(26, 32);
+        row_marker(27);
+        row_ramp(29);
+        for (int m = SWEEP_MARKERS; m <= SWEEP_MARKERS + 16; m++)
+            row_marker(m);
+        for (int p = 0; p < 6; p++)
+            row_gap(SWEEP_FAST + 2 * p + 1, 32);
+
+        // Records: two cut short by the ramp frame 4 and 7 frames later
+        record_count = 4;
+        flux_mem[1] = 32'h0000_0004;
+        for (int r = 0; r < record_count; r++)
+            flux_mem[2 + r * (width + 1)] = {16'hA5C3, 15'(r + 1), 1'(r % 2)};
+
+        fork
+            fast_frame(8);
+            fast_frame(25);
+            for (int p = 0; p < 6; p++)
+                fast_frame(SWEEP_FAST + 2 * p);
+        join_none
+
+        flags = CTRL_PLAN | CTRL_RX_ENABLE | CTRL_FLUX_ENABLE;
+        clear_startup(CTRL_FLUX_ENABLE);
+
+        // All three fields set
+        wait_frame(10);
+        reg_expect(REG_STATUS, 16'hFF08, 16'h0208, "STATUS after two markers and an overflow");
+        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8002, "FLUX_COUNT after a record ended early");
+
+        // Writes of 0 and of bits outside the fields
+        reg_write(REG_STATUS, 16'h0000);
+        reg_write(REG_STATUS, 16'h00F7);
+        reg_write(REG_FLUX_COUNT, 16'h0000);
+        reg_write(REG_FLUX_COUNT, 16'h7FFF);
+        reg_expect(REG_STATUS, 16'hFF08, 16'h0208, "STATUS after writes of 0000 and 00F7");
+        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8002, "FLUX_COUNT after writes of 0000 and 7FFF");
+        clear_unchanged(flags, "writes of 0");
+
+        // One field at a time
+        reg_write(REG_STATUS, 16'h0008);
+        reg_expect(REG_STATUS, 16'hFF08, 16'h0200, "first read after clearing STATUS[3] alone");
+        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8002, "FLUX_COUNT after clearing STATUS[3]");
+        reg_write(REG_STATUS, 16'h0100);
+        reg_expect(REG_STATUS, 16'hFF08, 16'h0000, "first read after clearing the marker count with bit 8");
+        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8002, "FLUX_COUNT after clearing the marker count");
+        reg_write(REG_FLUX_COUNT, 16'h8000);
+        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h0002, "first read after clearing FLUX_COUNT[15]");
+        reg_expect(REG_STATUS, 16'hFF0B, 16'h0001, "STATUS after clearing FLUX_COUNT[15]");
+        clear_unchanged(flags, "the clears");
+        if (rx_case_frames > 21)
+            fail("single clears ran into the next events");
+
+        // Write-back of a value read before a new event
+        wait_frame(24);
+        #(1000.0);
+        reg_read(REG_STATUS, status);
+        if ((status & 16'hFF08) != 16'h0100)
+            fail($sformatf("STATUS reads %04h after one marker following the clear, expected 0100", status & 16'hFF08));
+        reg_read(REG_FLUX_COUNT, count);
+        if (count != 16'h0003)
+            fail($sformatf("FLUX_COUNT reads %04h before the next early end, expected 0003", count));
+        wait_frame(26);
+        reg_write(REG_STATUS, status);
+        reg_expect(REG_STATUS, 16'hFF08, 16'h0008,
+                   "STATUS after writing back a value read before an overflow (overflow seen after a clear)");
+        wait_frame(28);
+        #(1000.0);
+        reg_read(REG_STATUS, value);
+        if ((value & 16'hFF08) != 16'h0108)
+            fail($sformatf("STATUS reads %04h with a marker and an overflow, expected 0108", value & 16'hFF08));
+        reg_write(REG_STATUS, value);
+        reg_expect(REG_STATUS, 16'hFF08, 16'h0000, "STATUS after writing back 0108");
+        wait_frame(30);
+        #(1000.0);
+        reg_write(REG_FLUX_COUNT, count);
+        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8004,
+                   "FLUX_COUNT after writing back a value read before an early end (early end seen after a clear)");
+        reg_read(REG_FLUX_COUNT, value);
+        reg_write(REG_FLUX_COUNT, value);
+        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h0004, "FLUX_COUNT after writing back 8004");
+        if (rx_case_frames > 33)
+            fail("write-back steps ran into the marker sweep");
+
+        // Marker sweep, one core cycle a frame. Offset d puts the clearing
+        // cycle d cycles after the marker is dealt, so a marker shows for
+        // d <= 0 and is cleared for d > 0, give or take the few cycles that
+        // the pins cannot resolve.
+        measure_tone_delay(SWEEP_MARKERS - 2);
+        for (int d = -8; d <= 8; d++) begin
+            wait_frame(SWEEP_MARKERS + d + 8);
+            dealt = marker_dealt(SWEEP_MARKERS + d + 8, 1);
+            edge32 = core_middle(dealt - COMMIT_CYCLES * period_b, 1) + d * period_b;
+            wait_until(edge32 - SPI_LEAD);
+            reg_write(REG_STATUS, 16'hFF00);
+            reg_read(REG_STATUS, value);
+            outcome[d] = int'(value[15:8]);
+        end
+        last_shown = -9;
+        first_cleared = 9;
+        for (int d = -8; d <= 8; d++) begin
+            if (outcome[d] > 1)
+                fail($sformatf("marker sweep offset %0d: count %0d, expected 0 or 1", d, outcome[d]));
+            if (outcome[d] == 1)
+                last_shown = d;
+            if (outcome[d] == 0 && first_cleared == 9)
+                first_cleared = d;
+        end
+        $display("marker sweep, count per offset -8 to 8: %s",
+                 $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
+                           outcome[-8], outcome[-7], outcome[-6], outcome[-5], outcome[-4], outcome[-3],
+                           outcome[-2], outcome[-1], outcome[0], outcome[1], outcome[2], outcome[3],
+                           outcome[4], outcome[5], outcome[6], outcome[7], outcome[8]));
+        for (int d = -8; d <= -5; d++)
+            if (outcome[d] != 1)
+                fail($sformatf("marker dealt %0d cycles after the clear did not show", -d));
+        for (int d = 5; d <= 8; d++)
+            if (outcome[d] != 0)
+                fail($sformatf("marker dealt %0d cycles before the clear was not cleared", d));
+        if (last_shown > first_cleared)
+            fail($sformatf("marker sweep not monotonic: shown at offset %0d, cleared at %0d", last_shown, first_cleared));
+
+        // Overflow sweep. The drop reaches the core after the last transfer
+        // that entered the FIFO and no later than the dealing of the last
+        // tone of the short TX frame, so a clear before the first must leave
+        // STATUS[3] set and one after the second must leave it clear.
+        wait_tx_length(case_frame_global[8]);
+        drop = tx_length[case_frame_global[8]];
+        if (drop <= 0 || drop >= CHANNELS) begin
+            fail($sformatf("overflow frame came out with %0d tones", drop));
+            drop = 1;
+        end
+        latest = tx_end[case_frame_global[8]] - frame_start[case_frame_global[8]] - LANE_LATENCY * period_b;
+        for (int p = 0; p < 6; p++) begin
+            wait_frame(SWEEP_FAST + 2 * p - 1);
+            arrival = frame_start[case_frame_global[SWEEP_FAST + 2 * p - 1]]
+                      + (CHANNELS - 1) * 2.0 * period_b + 2.0 * period_a + latest;
+            edge32 = core_middle(arrival - COMMIT_CYCLES * period_b, 1) + OVERFLOW_OFFSETS[p] * period_b;
+            wait_until(edge32 - SPI_LEAD);
+            reg_write(REG_STATUS, 16'h0008);
+            #(1000.0);
+            reg_read(REG_STATUS, value);
+            frame = case_frame_global[SWEEP_FAST + 2 * p];
+            wait_tx_length(frame);
+            if (tx_length[frame] <= 0 || tx_length[frame] >= CHANNELS) begin
+                fail($sformatf("overflow sweep frame came out with %0d tones", tx_length[frame]));
+                continue;
+            end
+            earliest = capture[frame][tx_length[frame] - 1] + 2.0 * period_b;
+            arrival = tx_end[frame] - (LANE_LATENCY - 3) * period_b;
+            $display("overflow sweep: %0d tones, clear %.1f cycles after the earliest and %.1f after the latest arrival, STATUS[3] %0d",
+                     tx_length[frame], (edge32 + COMMIT_CYCLES * period_b - earliest) / period_b,
+                     (edge32 + COMMIT_CYCLES * period_b - arrival) / period_b, value[3]);
+            if (edge32 + (COMMIT_CYCLES + 1) * period_b < earliest && value[3] != 1'b1)
+                fail("overflow that reached the core after the clear did not show");
+            if (edge32 + (COMMIT_CYCLES - 1) * period_b > arrival && value[3] != 1'b0)
+                fail("overflow that reached the core before the clear was not cleared");
+        end
+
+        wait_schedule_done();
+        wait_flux_done();
+        reg_expect(REG_STATUS, 16'hFF03, 16'h0001, "STATUS after the schedule");
+    endtask
+
+    // Overflow, clear, then a reset bit: the reset's own return of the drop
+    // toggle to 0 must not set STATUS[3] again.
+    task automatic run_clear_resets();
+        logic [15:0] reset_bit;
+        int base;
+        int overflows;
+        bit held;
+        int untimed;
+        string reset_name;
+        string clock_state;
+        string what;
+
+        clear_rows(59, 1);
+        for (int c = 0; c < 8; c++) begin
+            base = 2 + 7 * c;
+            row_gap(base + 1, 32);
+            row_gap(base + 3, 32);
+        end
+        fork
+            for (int c = 0; c < 8; c++) begin
+                fast_frame(2 + 7 * c);
+                if (c[1])
+                    fast_frame(4 + 7 * c);
+            end
+        join_none
+
+        clear_startup(16'h0000);
+        for (int c = 0; c < 8; c++) begin
+            base = 2 + 7 * c;
+            reset_bit = c[0] ? CTRL_CORE_RESET : CTRL_RX_RESET;
+            overflows = c[1] ? 2 : 1;
+            held = c[2];
+            reset_name = c[0] ? "core_reset" : "rx_reset";
+            clock_state = held ? "stopped" : "running";
+            what = $sformatf("%0d overflow(s), clear, %s with rx_clk %s", overflows, reset_name, clock_state);
+
+            wait_frame(base + 3);
+            reg_expect(REG_STATUS, 16'h0008, 16'h0008, {"STATUS[3] before the clear: ", what});
+            reg_write(REG_STATUS, 16'h0008);
+            reg_expect(REG_STATUS, 16'h0008, 16'h0000, {"STATUS[3] after the clear: ", what});
+
+            untimed = open_window(UNTIMED, $realtime);
+            if (held) begin
+                rx_clock_held = 1'b1;
+                #(100.0);
+            end
+            reg_write(REG_CTRL, ctrl | reset_bit);
+            #(500.0);
+            reg_expect(REG_STATUS, 16'h0008, 16'h0000, {"STATUS[3] with the reset bit set: ", what});
+            reg_write(REG_CTRL, ctrl & ~reset_bit);
+            reg_expect(REG_STATUS, 16'h0008, 16'h0000, {"STATUS[3] after the reset bit cleared: ", what});
+            if (held) begin
+                #(300.0);
+                rx_clock_held = 1'b0;
+            end
+            #(2000.0);
+            reg_expect(REG_STATUS, 16'h0008, 16'h0000, {"STATUS[3] once rx_clk has run: ", what});
+            window_end[untimed] = $realtime + 1500.0;
+            if (rx_case_frames > base + 7)
+                fail({"reset steps ran into the next overflow: ", what});
+        end
+        wait_schedule_done();
+    endtask
+
+    // Armed markers with a clear of both STATUS fields written around each
+    // switch, B to A and back twice
+    task automatic run_clear_switch();
+        localparam int SWITCH_OFFSETS [4] = '{-12, 0, 12, 30};
+        int marker;
+        int plan;
+        real dealt;
+        real edge32;
+
+        clear_rows(42, 1);
+        row_gap(3, 32);
+        row_marker(5);
+        row_marker(6);
+        for (int s = 0; s < 4; s++) begin
+            marker = 10 + 8 * s;
+            row_marker(marker);
+            rows_plan(marker + 1, s % 2 ? 1 : 0);
+            row_gap(marker + 1, 40);
+            row_marker(marker + 4);
+        end
+        fork
+            fast_frame(2);
+        join_none
+
+        clear_startup(16'h0000);
+        plan = 1;
+        for (int s = 0; s < 4; s++) begin
+            marker = 10 + 8 * s;
+            measure_tone_delay(marker - 3);
+            wait_frame(marker - 1);
+            reg_write(REG_CTRL, CTRL_RX_ENABLE | CTRL_ARM | (plan ? 16'h0000 : CTRL_PLAN));
+            reg_expect(REG_STATUS, 16'h0003, {14'h0, 1'b1, 1'(plan)}, "STATUS armed before the marker");
+
+            wait_frame(marker);
+            dealt = marker_dealt(marker, plan);
+            edge32 = core_middle(dealt - COMMIT_CYCLES * core_period(plan), plan)
+                     + SWITCH_OFFSETS[s] * core_period(plan);
+            wait_until(edge32 - SPI_LEAD);
+            reg_write(REG_STATUS, 16'hFF08);
+            plan = 1 - plan;
+            ctrl = CTRL_RX_ENABLE | (plan ? CTRL_PLAN : 16'h0000);
+
+            wait_frame(marker + 2);
+            reg_expect(REG_STATUS, 16'hFF0B, {14'h0, 1'b0, 1'(plan)},
+                       $sformatf("STATUS after a switch with a clear %0d cycles after the armed marker",
+                                 SWITCH_OFFSETS[s]));
+            reg_expect(REG_CTRL, 16'h003F, ctrl, "CTRL.arm cleared by the switch");
+            wait_frame(marker + 5);
+            #(1000.0);
+            reg_expect(REG_STATUS, 16'hFF00, 16'h0100, "marker count after the switch");
+        end
+        wait_schedule_done();
+    endtask
+
+    // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
 
@@ -1384,6 +1826,7 @@
         for (int g = 0; g < MAX_FRAMES; g++) begin
             frame_done[g] = 1'b0;
             frame_seen[g] = 1'b0;
+            tx_length[g] = -1;
         end
         for (int k = 0; k < CHANNELS; k++)
             skip[k] = 1'b0;
@@ -1396,6 +1839,9 @@
             "reset_chip":  begin load_case("frozen");                  run_reset_chip(); end
             "reset_parts": begin load_case("frozen");                  run_reset_parts(); end
             "host_race":   begin load_case("host_race");               run_host_race(); end
+            "clear_status": begin load_case("frozen");               run_clear_status(); end
+            "clear_resets": begin load_case("frozen");               run_clear_resets(); end
+            "clear_switch": begin load_case("frozen");               run_clear_switch(); end
             default:       fail({"unknown test ", test});
         endcase
         finish_run();

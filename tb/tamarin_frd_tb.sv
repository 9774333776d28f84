// ============================================================================
// tamarin_frd_tb.sv : chip testbench at the pads, checked against the model
// ============================================================================

`timescale 1ns/1ps

module tamarin_frd_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int    CHANNELS    = 512;
    localparam int    CHECKED     = 16;
    localparam int    MAX_FRAMES  = 640;
    localparam int    MAX_WINDOWS = 128;
    localparam real   LATENCY_MAX = 36.0;
    localparam real   SCK_HALF    = 50.0;
    localparam real   MOSI_DELAY  = 20.0;
    localparam real   MISO_VALID  = 40.0;
    localparam real   TX_WINDOW   = 4.0;

    // The RTL's own loop latency, 29 core cycles with the lane's 18, and one
    // cycle of synchronizer wander (specification, section 7)
    localparam real   LATENCY_RTL = 30.0;

    // A transaction that must end at a given time starts this much earlier:
    // half a period to the first rising edge, 31 periods to the last.
    localparam real   SPI_LEAD    = 3150.0;

    // Range of i*i + q*q of the rotate CORDIC over every angle
    localparam int    AMPLITUDE_MIN = 3993301;
    localparam int    AMPLITUDE_MAX = 4004354;

    localparam int    REQUIRED  = 0;
    localparam int    OPTIONAL  = 1;
    localparam int    FORBIDDEN = 2;
    localparam int    UNTIMED   = 3;

    localparam logic [6:0] REG_ID         = 7'h00;
    localparam logic [6:0] REG_CTRL       = 7'h01;
    localparam logic [6:0] REG_STATUS     = 7'h02;
    localparam logic [6:0] REG_HOST_ADDR  = 7'h03;
    localparam logic [6:0] REG_WDATA0     = 7'h04;
    localparam logic [6:0] REG_HOST_CMD   = 7'h07;
    localparam logic [6:0] REG_RDATA0     = 7'h08;
    localparam logic [6:0] REG_FLUX_COUNT = 7'h0B;

    localparam logic [15:0] CTRL_PLAN        = 16'h0001;
    localparam logic [15:0] CTRL_ARM         = 16'h0002;
    localparam logic [15:0] CTRL_RX_ENABLE   = 16'h0004;
    localparam logic [15:0] CTRL_RX_RESET    = 16'h0008;
    localparam logic [15:0] CTRL_CORE_RESET  = 16'h0010;
    localparam logic [15:0] CTRL_FLUX_ENABLE = 16'h0020;

    // ------------------------------------------------------------------------
    // Pads
    // ------------------------------------------------------------------------

    logic        clk_a = 1'b0;
    logic        clk_b = 1'b0;
    logic        rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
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

    // ------------------------------------------------------------------------
    // Run options and case files
    // ------------------------------------------------------------------------

    string test = "workload";
    string plan_name = "a";
    string case_name;
    int    seed = 1;
    real   period_a = 7.142;
    real   period_b = 8.928;
    int    errors = 0;

    logic [23:0] samples_mem [0:8*CHANNELS-1];
    logic [59:0] init_mem    [0:1023];
    logic [19:0] frames_mem  [0:1023];
    logic [23:0] tones_mem   [0:16383];
    logic [31:0] flux_mem    [0:2047];
    logic [63:0] race_mem    [0:2047];
    logic [47:0] state_mem   [0:CHANNELS*6-1];
    logic [47:0] image_mem   [0:tamarin_frd_tb_sram::MACROS*tamarin_frd_tb_sram::WORDS];

    int init_count;
    int frame_count;
    int tone_frames;
    int width;
    int record_count;

    function automatic real core_period(input int plan);
        return plan ? period_b : period_a;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 25)
            $display("ERROR %.1f ns: %s", $realtime, message);
        if (errors == 50) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endtask

    function automatic int checked_channel(input int index);
        if (index < 8)
            return index;
        if (index < 12)
            return index + 248;
        return index + 496;
    endfunction

    function automatic int checked_index(input int channel);
        if (channel < 8)
            return channel;
        if (channel >= 256 && channel < 260)
            return channel - 248;
        if (channel >= 508)
            return channel - 496;
        return -1;
    endfunction

    // Position of a channel in the case's tone, flux and state lists, which
    // hold either the checked channels or all of them
    function automatic int compared_index(input int channel);
        return (width == CHANNELS) ? channel : checked_index(channel);
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    bit  seeded = 1'b0;
    real phase_a;
    real phase_b;
    real phase_rx;

    initial begin
        wait (seeded);
        #(phase_a);
        forever #(period_a / 2.0) clk_a = ~clk_a;
    end

    initial begin
        wait (seeded);
        #(phase_b);
        forever #(period_b / 2.0) clk_b = ~clk_b;
    end

    // ------------------------------------------------------------------------
    // RX card
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [23:0] data;
        logic        frame;
        logic        ramp;
        logic        switch_after;
        logic [9:0]  channel;
        logic        scheduled;
    } transfer_t;

    transfer_t rx_queue [$];
    int        rx_pending = 0;

    int  card_plan = 0;
    real rx_phase_step = 0.0;
    int  rx_frames = 0;          // frames sent, all kinds
    int  rx_case_frames = 0;     // scheduled frames sent
    int  ramps_sent = 0;
    int  last_channel = -1;
    bit  rx_clock_held = 1'b0;
    event rx_frame_started;

    real frame_start [0:MAX_FRAMES-1];
    real frame_end   [0:MAX_FRAMES-1];
    int  frame_case  [0:MAX_FRAMES-1];
    int  frame_plan  [0:MAX_FRAMES-1];
    real capture     [0:MAX_FRAMES-1][0:CHANNELS-1];
    int  case_frame_global [0:MAX_FRAMES-1];

    real window_start [0:MAX_WINDOWS-1];
    real window_end   [0:MAX_WINDOWS-1];
    int  window_kind  [0:MAX_WINDOWS-1];
    int  windows = 0;

    function automatic int open_window(input int kind, input real start);
        if (windows == MAX_WINDOWS) begin
            $display("BENCH FAIL: window table full");
            $finish;
        end
        window_start[windows] = start;
        window_end[windows] = 1.0e12;
        window_kind[windows] = kind;
        windows++;
        return windows - 1;
    endfunction

    // Junk between valid windows and in gaps, so a capture on the wrong edge
    // or a ramp flag taken from a gap shows up.
    function automatic transfer_t junk_transfer();
        transfer_t t;
        t = '0;
        t.data = 24'($urandom);
        t.ramp = ($urandom_range(0, 7) == 0);
        t.channel = 10'h3FF;
        return t;
    endfunction

    initial begin : rx_card
        transfer_t t;
        real half;
        real valid;
        wait (seeded);
        #(phase_rx);
        forever begin
            wait (!rx_clock_held);
            half  = 2.0 * core_period(card_plan);
            valid = card_plan ? 5.0 : 4.0;
            if (rx_pending > 0) begin
                t = rx_queue.pop_front();
                rx_pending--;
            end else begin
                t = junk_transfer();
            end
            if (t.channel == 10'h3FF && rx_phase_step > 0.0) begin
                #(rx_phase_step);
                rx_phase_step = 0.0;
            end

            #(half - 2.0 * valid);
            rx_data  = t.data;
            rx_frame = t.frame;
            rx_ramp  = t.ramp;
            #(valid);
            rx_clk = ~rx_clk;
            if (t.frame && t.channel == 0) begin
                if (rx_frames >= MAX_FRAMES) begin
                    fail("frame table full");
                    $finish;
                end
                frame_start[rx_frames] = $realtime;
                frame_end[rx_frames]   = 1.0e12;
                frame_case[rx_frames]  = t.scheduled ? rx_case_frames : -1;
                frame_plan[rx_frames]  = card_plan;
                if (t.scheduled) begin
                    case_frame_global[rx_case_frames] = rx_frames;
                    rx_case_frames++;
                end
                if (t.ramp && t.scheduled)
                    ramps_sent++;
                rx_frames++;
                -> rx_frame_started;
            end
            if (t.channel != 10'h3FF) begin
                capture[rx_frames - 1][t.channel] = $realtime;
                last_channel = int'(t.channel);
                if (t.channel == CHANNELS - 1)
                    frame_end[rx_frames - 1] = $realtime;
            end else begin
                last_channel = -1;
            end
            #(valid);
            rx_data  = 24'($urandom);
            rx_frame = 1'($urandom_range(0, 1));
            rx_ramp  = 1'($urandom_range(0, 1));
            // The card's clock pauses while it changes rate, up to about
            // three cycles of its own clocks.
            if (t.switch_after) begin
                card_plan = 1 - card_plan;
                #($urandom_range(0, 50000) / 1000.0);
            end
        end
    end

    // Wait for the capture edge of one channel of the next frame
    task automatic wait_channel(input int channel);
        int frame;
        frame = rx_frames;
        wait (rx_frames > frame && last_channel == channel);
    endtask

    task automatic push_frame(input int index, input int frame_number, input logic scheduled);
        transfer_t t;
        logic [19:0] row;
        int sample_frame;
        row = frames_mem[1 + index];
        for (int n = 0; n < int'(row[15:0]); n++) begin
            rx_queue.push_back(junk_transfer());
            rx_pending++;
        end
        sample_frame = frame_number % 8;
        for (int k = 0; k < CHANNELS; k++) begin
            t = '0;
            t.data = samples_mem[sample_frame * CHANNELS + k];
            t.frame = (k == 0);
            t.channel = 10'(k);
            t.scheduled = scheduled;
            if (k == 0)
                t.ramp = row[16];
            else if (k == CHANNELS - 1)
                t.ramp = row[17];
            else
                t.ramp = ($urandom_range(0, 15) == 0);
            t.switch_after = (k == CHANNELS - 1) && row[17] && index + 1 < frame_count
                             && frames_mem[2 + index][18] != row[18];
            rx_queue.push_back(t);
            rx_pending++;
        end
    endtask

    // Frames with rx_frame while RX is closed, which the chip must drop
    bit stray_frames = 1'b0;

    initial begin : stray_source
        forever begin
            wait (stray_frames);
            if (rx_pending < CHANNELS)
                push_frame(0, $urandom_range(0, 7), 1'b0);
            #(1000.0);
        end
    end

    // Scheduled frames, kept ahead of the card so traffic never stalls
    bit schedule_go = 1'b0;
    bit schedule_loop = 1'b0;
    bit schedule_stop = 1'b0;
    int schedule_pushed = 0;

    initial begin : scheduler
        wait (schedule_go);
        forever begin
            if (schedule_stop || (!schedule_loop && schedule_pushed >= frame_count))
                break;
            if (rx_pending < 2 * CHANNELS) begin
                push_frame(schedule_loop ? 0 : schedule_pushed, schedule_pushed, 1'b1);
                schedule_pushed++;
            end else begin
                #(200.0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame classes
    // ------------------------------------------------------------------------

    // A frame hit by a reset may be cut or lost, and one whose flag falls
    // while RX is closed or in reset must be lost. Tails run 0.4 us past
    // the last capture to cover the loop latency.
    function automatic bit in_window(input real when);
        for (int w = 0; w < windows; w++)
            if (when >= window_start[w] && when <= window_end[w])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int frame_class(input int frame);
        int kind;
        real first;
        real last;
        kind = REQUIRED;
        first = frame_start[frame];
        last = frame_end[frame] + 400.0;
        if (frame_case[frame] < 0)
            return FORBIDDEN;
        for (int w = 0; w < windows; w++) begin
            if (window_kind[w] == FORBIDDEN && first >= window_start[w] && first <= window_end[w])
                return FORBIDDEN;
            if (first <= window_end[w] && last >= window_start[w])
                kind = OPTIONAL;
        end
        return kind;
    endfunction

    // Frames of a deliberate FIFO overflow, which have no latency bound
    function automatic bit frame_untimed(input int frame);
        for (int w = 0; w < windows; w++)
            if (window_kind[w] == UNTIMED && frame_start[frame] <= window_end[w]
                && frame_end[frame] + 400.0 >= window_start[w])
                return 1'b1;
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // TX monitor
    // ------------------------------------------------------------------------

    real last_tx_change = 0.0;
    real last_tx_edge = 0.0;
    real tx_interval = 0.0;
    real worst_latency = 0.0;
    real first_tone_time = 0.0;
    real last_tone_time = 0.0;
    int  tones_seen = 0;
    int  tones_compared = 0;

    int  tx_in_frame = 0;
    int  tx_slot = 0;
    int  tx_rx_frame = -1;
    int  last_matched = -1;
    bit  frame_done [0:MAX_FRAMES-1];
    bit  frame_seen [0:MAX_FRAMES-1];
    int  tx_length  [0:MAX_FRAMES-1];
    real tx_end     [0:MAX_FRAMES-1];

    bit [1:0] flux_queue [$];
    int       flux_pending = 0;

    // The raced channel steps its tone phase at every visit. Its phase is
    // the written value of episode race_base plus race_visits steps; while
    // a write is in flight (race_frame) either outcome is taken.
    localparam int RACE_VISITS = 32;

    int          race_channel = -1;
    int          race_frame = -1;
    int          race_next = 0;
    int          race_base = 0;
    int          race_visits = 0;
    int          race_early = 0;
    int          race_late = 0;
    bit          skip [0:CHANNELS-1];

    function automatic logic [39:0] race_entry(input int episode, input int visits);
        return race_mem[2 + episode * RACE_VISITS + visits][39:0];
    endfunction

    task automatic check_raced_tone(input int case_frame);
        logic [23:0] taken;
        logic [23:0] after;
        if (race_visits + 1 >= RACE_VISITS) begin
            fail("raced channel went too long without a write");
            return;
        end
        after = race_entry(race_base, race_visits + 1)[23:0];
        if (race_frame >= 0 && case_frame == race_frame) begin
            taken = race_entry(race_next, 1)[23:0];
            if (tx_tone == taken) begin
                race_visits = 1;
                race_early++;
            end else if (tx_tone == after) begin
                race_visits = 0;
                race_late++;
            end else begin
                fail($sformatf("raced channel %0d tone %06h in case frame %0d, neither %06h (write taken) nor %06h",
                               tx_slot, tx_tone, case_frame, taken, after));
            end
            race_base = race_next;
            race_frame = -1;
        end else begin
            if (tx_tone != after)
                fail($sformatf("raced channel %0d tone %06h in case frame %0d, expected %06h",
                               tx_slot, tx_tone, case_frame, after));
            race_visits++;
        end
    endtask

    // TX is judged only once rst_n has been applied, because the pads carry
    // power-up values until then, and tx_clk may already have an edge.
    bit reset_applied = 1'b0;

    always @(tx_tone or tx_frame or tx_flux) begin
        if (reset_applied && rst_n && last_tx_edge > 0.0 && $realtime - last_tx_edge < TX_WINDOW && !in_window($realtime))
            fail($sformatf("TX data changed %.3f ns after a tx_clk edge", $realtime - last_tx_edge));
        last_tx_change = $realtime;
    end

    // A reset drops the TX frame in flight; tx_clk may stop meanwhile
    always @(negedge rst_n) begin
        reset_applied = 1'b1;
        tx_in_frame = 0;
    end

    // SRAM port collisions count from the end of the first reset
    always @(posedge rst_n) begin
        if (reset_applied)
            tamarin_frd_tb_sram::judging = 1'b1;
    end

    task automatic tx_start_frame();
        int frame;
        frame = -1;
        for (int g = rx_frames - 1; g >= 0; g--) begin
            if (frame_start[g] <= $realtime) begin
                frame = g;
                break;
            end
        end
        if (frame < 0) begin
            fail("TX frame with no RX frame before it");
            tx_in_frame = 0;
            return;
        end
        if (frame_seen[frame]) begin
            fail($sformatf("TX frame repeats RX frame %0d", frame));
            tx_in_frame = 0;
            return;
        end
        if (frame_class(frame) == FORBIDDEN)
            fail($sformatf("RX frame %0d came out although RX was closed or in reset", frame));
        for (int g = last_matched + 1; g < frame; g++)
            if (frame_class(g) == REQUIRED)
                fail($sformatf("RX frame %0d (case frame %0d) never came out", g, frame_case[g]));
        last_matched = frame;
        frame_seen[frame] = 1'b1;
        tx_rx_frame = frame;
        tx_in_frame = 1;
        tx_slot = 0;
    endtask

    task automatic tx_check_tone();
        int frame;
        int row;
        int index;
        real latency;
        logic signed [11:0] tone_i;
        logic signed [11:0] tone_q;
        int amplitude;
        logic [23:0] want;

        frame = tx_rx_frame;
        latency = ($realtime - capture[frame][tx_slot]) / core_period(frame_plan[frame]);
        if (!frame_untimed(frame)) begin
            if (latency > worst_latency)
                worst_latency = latency;
            if (latency > LATENCY_MAX)
                fail($sformatf("loop latency %.2f cycles for channel %0d of RX frame %0d", latency, tx_slot, frame));
            else if (latency > LATENCY_RTL)
                fail($sformatf("loop latency %.2f cycles for channel %0d of RX frame %0d, above the RTL's %.0f",
                               latency, tx_slot, frame, LATENCY_RTL));
        end

        tone_i = tx_tone[23:12];
        tone_q = tx_tone[11:0];
        amplitude = int'(tone_i) * int'(tone_i) + int'(tone_q) * int'(tone_q);
        index = compared_index(tx_slot);
        if (frame_case[frame] >= 0 && tx_slot == race_channel) begin
            check_raced_tone(frame_case[frame]);
            tones_compared++;
        end else if (index >= 0 && frame_case[frame] >= 0 && !skip[tx_slot]) begin
            row = frame_case[frame] % tone_frames;
            want = tones_mem[2 + row * width + index];
            if (tx_tone !== want)
                fail($sformatf("channel %0d of case frame %0d: tone %06h, expected %06h", tx_slot, frame_case[frame], tx_tone, want));
            tones_compared++;
        end else if (amplitude < AMPLITUDE_MIN || amplitude > AMPLITUDE_MAX) begin
            fail($sformatf("channel %0d of RX frame %0d: tone %06h is not on the tone circle", tx_slot, frame, tx_tone));
        end

        if (tones_seen == 0)
            first_tone_time = $realtime;
        last_tone_time = $realtime;
        tones_seen++;
    endtask

    always @(posedge tx_clk or negedge tx_clk) begin
        tx_interval = $realtime - last_tx_edge;
        if (last_tx_edge > 0.0 && reset_applied && rst_n) begin
            if (tx_interval < 2.0 * period_a - 0.01)
                fail($sformatf("tx_clk phase of %.3f ns", tx_interval));
            if (tx_in_frame && tx_slot > 0 && !frame_untimed(tx_rx_frame)
                && (tx_interval > 2.0 * core_period(frame_plan[tx_rx_frame]) * 1.01
                    || tx_interval < 2.0 * core_period(frame_plan[tx_rx_frame]) * 0.99))
                fail($sformatf("tx_clk phase of %.3f ns inside a TX frame", tx_interval));
            if ($realtime - last_tx_change < TX_WINDOW && !in_window($realtime))
                fail($sformatf("TX data changed %.3f ns before a tx_clk edge", $realtime - last_tx_change));
        end
        last_tx_edge = $realtime;

        if (reset_applied && rst_n) begin
            flux_queue.push_back(tx_flux);
            flux_pending++;

            if (tx_frame) begin
                if (tx_in_frame && frame_class(tx_rx_frame) == REQUIRED)
                    fail($sformatf("TX frame of RX frame %0d cut at slot %0d", tx_rx_frame, tx_slot));
                if (tx_in_frame)
                    tx_length[tx_rx_frame] = tx_slot;
                if (tx_in_frame)
                    tx_end[tx_rx_frame] = last_tone_time;
                tx_start_frame();
            end else if (tx_in_frame && tx_tone == '0) begin
                if (frame_class(tx_rx_frame) == REQUIRED)
                    fail($sformatf("hole in the TX frame of RX frame %0d at slot %0d", tx_rx_frame, tx_slot));
                tx_length[tx_rx_frame] = tx_slot;
                tx_end[tx_rx_frame] = last_tone_time;
                tx_in_frame = 0;
            end

            if (tx_in_frame) begin
                tx_check_tone();
                tx_slot++;
                if (tx_slot == CHANNELS) begin
                    frame_done[tx_rx_frame] = 1'b1;
                    tx_length[tx_rx_frame] = CHANNELS;
                    tx_end[tx_rx_frame] = $realtime;
                    tx_in_frame = 0;
                end
            end else if (tx_tone != '0) begin
                fail($sformatf("tx_tone %06h between frames", tx_tone));
            end
        end else begin
            tx_in_frame = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Pin digest
    // ------------------------------------------------------------------------

    // Hash of the TX pins at every tx_clk edge and of spi_miso at every
    // spi_sck rising edge, with their times, so that two builds can be
    // compared pin for pin
    logic [31:0] pin_digest = 32'h811C9DC5;
    int          pin_samples = 0;

    function automatic logic [31:0] digest_step(input logic [31:0] digest, input logic [63:0] value);
        for (int n = 0; n < 8; n++)
            digest = (digest ^ 32'(value[8 * n +: 8])) * 32'h0100_0193;
        return digest;
    endfunction

    always @(posedge tx_clk or negedge tx_clk) begin
        if (reset_applied) begin
            pin_digest = digest_step(pin_digest, 64'($realtime * 1000.0));
            pin_digest = digest_step(pin_digest, {37'd0, tx_tone, tx_frame, tx_flux});
            pin_samples++;
        end
    end

    always @(posedge spi_sck) begin
        pin_digest = digest_step(pin_digest, {63'($realtime * 1000.0), spi_miso});
        pin_samples++;
    end

    // ------------------------------------------------------------------------
    // Flux record parser
    // ------------------------------------------------------------------------

    int records_parsed = 0;
    int flux_words_compared = 0;
    int records_cut = 0;

    function automatic logic [31:0] expected_header(input int record);
        return flux_mem[2 + record * (width + 1)];
    endfunction

    task automatic flux_take(input int slots, output logic [31:0] value);
        value = '0;
        wait (flux_pending >= slots);
        for (int n = 0; n < slots; n++)
            value = {value[29:0], flux_queue.pop_front()};
        flux_pending -= slots;
    endtask

    // At a word boundary of a record that the model ends early: 0 for a
    // word, 1 for the next header at once, 2 for idle slots first
    function automatic int boundary_kind(input logic [31:0] header);
        logic [31:0] bits;
        bit zeros;
        for (int j = 0; j < 12; j++) begin
            zeros = 1'b1;
            for (int n = 0; n < j; n++)
                if (flux_queue[n] != 2'b00)
                    zeros = 1'b0;
            if (!zeros)
                break;
            bits = '0;
            for (int n = 0; n < 16; n++)
                bits = {bits[29:0], flux_queue[j + n]};
            if (bits == header)
                return j == 0 ? 1 : 2;
        end
        for (int n = 0; n < 12; n++)
            if (flux_queue[n] != 2'b00)
                return 0;
        return 2;
    endfunction

    initial begin : flux_parser
        logic [31:0] header;
        logic [31:0] word;
        logic [31:0] want;
        int kind;
        int index;
        int words;
        forever begin
            wait (flux_pending >= 1);
            if (flux_queue[0] == 2'b00) begin
                void'(flux_queue.pop_front());
                flux_pending--;
                continue;
            end
            forever begin
                flux_take(16, header);
                if (records_parsed >= record_count) begin
                    fail($sformatf("unexpected flux record with header %08h", header));
                    records_parsed++;
                    break;
                end
                want = expected_header(records_parsed);
                if (header != want)
                    fail($sformatf("flux header %08h, expected %08h (record %0d)", header, want, records_parsed));
                kind = 0;
                words = 0;
                for (int k = 0; k < CHANNELS; k++) begin
                    if (k > 0 && records_parsed + 1 < record_count && expected_header(records_parsed + 1)[0]) begin
                        wait (flux_pending >= 28);
                        kind = boundary_kind(expected_header(records_parsed + 1));
                        if (kind != 0) begin
                            if (ramps_sent <= records_parsed + 1)
                                fail($sformatf("flux record %0d ended before the next ramp frame", records_parsed));
                            break;
                        end
                    end
                    flux_take(12, word);
                    words++;
                    index = compared_index(k);
                    if (index >= 0 && !skip[k]) begin
                        want = flux_mem[2 + records_parsed * (width + 1) + 1 + index];
                        if (word[23:0] != want[23:0])
                            fail($sformatf("flux word %0d of record %0d: %06h, expected %06h", k, records_parsed, word[23:0], want[23:0]));
                        flux_words_compared++;
                    end
                end
                if (words < CHANNELS)
                    records_cut++;
                records_parsed++;
                if (kind != 1)
                    break;
            end
        end
    end

    // ------------------------------------------------------------------------
    // SPI host, mode 0
    // ------------------------------------------------------------------------

    logic [15:0] ctrl = '0;
    logic [15:0] wdata_shadow [0:2];
    logic [11:0] addr_shadow;
    bit          shadow_known [0:3];

    // bits = 32 for a whole transaction; fewer aborts it with spi_cs_n high
    // after that many rising edges.
    task automatic spi(input logic read, input logic [6:0] address, input logic [15:0] data,
                       output logic [15:0] value, input int bits = 32);
        logic [31:0] word;
        logic        early;
        word = {read, address, 8'h00, data};
        value = '0;
        spi_cs_n = 1'b0;
        spi_mosi = word[31];
        #(SCK_HALF);
        for (int n = 0; n < bits; n++) begin
            spi_sck = 1'b1;
            if (n >= 16)
                value = {value[14:0], spi_miso};
            else if (spi_miso !== 1'b0)
                fail($sformatf("spi_miso high in bit %0d of the command", n));
            if (n > 0 && spi_miso !== early)
                fail($sformatf("spi_miso moved within %0.0f ns of the rising edge", SCK_HALF - MISO_VALID));
            #(SCK_HALF);
            spi_sck = 1'b0;
            #(MOSI_DELAY);
            if (n < 31)
                spi_mosi = word[30 - n];
            #(MISO_VALID - MOSI_DELAY);
            early = spi_miso;
            #(SCK_HALF - MISO_VALID);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        if (!read && value != 16'h0000)
            fail($sformatf("spi_miso carried %04h during a write", value));
        #(2.0 * SCK_HALF);
        if (spi_miso !== 1'b0)
            fail("spi_miso high with spi_cs_n high");
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
        logic [15:0] unused;
        spi(1'b0, address, data, unused);
        if (address >= REG_WDATA0 && address <= REG_WDATA0 + 2) begin
            wdata_shadow[address - REG_WDATA0] = data;
            shadow_known[address - REG_WDATA0] = 1'b1;
        end
        if (address == REG_HOST_ADDR) begin
            addr_shadow = data[11:0];
            shadow_known[3] = 1'b1;
        end
        if (address == REG_CTRL)
            ctrl = data;
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
        spi(1'b1, address, 16'h0000, value);
    endtask

    task automatic reg_expect(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] want,
                              input string what);
        logic [15:0] value;
        reg_read(address, value);
        if ((value & mask) != (want & mask))
            fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value & mask, want & mask));
    endtask

    task automatic wait_until(input real when);
        if (when > $realtime)
            #(when - $realtime);
    endtask

    task automatic host_setup(input int lane, input int sel, input int address, input logic [47:0] data);
        logic [11:0] target;
        target = {2'(lane), 2'(sel), 8'(address)};
        if (target != addr_shadow || !shadow_known[3])
            reg_write(REG_HOST_ADDR, {4'h0, target});
        for (int n = 0; n < 3; n++)
            if (data[16 * n +: 16] != wdata_shadow[n] || !shadow_known[n])
                reg_write(REG_WDATA0 + 7'(n), data[16 * n +: 16]);
    endtask

    task automatic host_write(input int lane, input int sel, input int address, input logic [47:0] data);
        host_setup(lane, sel, address, data);
        reg_write(REG_HOST_CMD, 16'h0003);
    endtask

    task automatic host_read(input int lane, input int sel, input int address, output logic [47:0] data);
        logic [15:0] part;
        logic [11:0] target;
        target = {2'(lane), 2'(sel), 8'(address)};
        if (target != addr_shadow || !shadow_known[3])
            reg_write(REG_HOST_ADDR, {4'h0, target});
        reg_write(REG_HOST_CMD, 16'h0001);
        data = '0;
        for (int n = 0; n < (sel == 2 ? 3 : 2); n++) begin
            reg_read(REG_RDATA0 + 7'(n), part);
            data[16 * n +: 16] = part;
        end
    endtask

    // Only CTRL has a stated reset value, so the host registers are
    // written before their first use after every rst_n.
    task automatic spi_reset_shadows();
        ctrl = '0;
        addr_shadow = '0;
        for (int n = 0; n < 4; n++)
            shadow_known[n] = 1'b0;
        for (int n = 0; n < 3; n++)
            wdata_shadow[n] = '0;
    endtask

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------

    task automatic load_case(input string name);
        case_name = name;
        $readmemh("tests/cases/samples.hex", samples_mem);
        $readmemh({"tests/cases/", name, "_init.hex"}, init_mem);
        $readmemh({"tests/cases/", name, "_frames.hex"}, frames_mem);
        $readmemh({"tests/cases/", name, "_tones.hex"}, tones_mem);
        $readmemh({"tests/cases/", name, "_flux.hex"}, flux_mem);
        init_count   = int'(init_mem[0]);
        frame_count  = int'(frames_mem[0]);
        tone_frames  = int'(tones_mem[0]);
        width        = int'(tones_mem[1]);
        record_count = int'(flux_mem[0]);
        if (width != CHECKED && width != CHANNELS)
            fail($sformatf("case %s compares %0d channels", name, width));
        if (width == CHANNELS) begin
            image_mem[0] = '0;
            $readmemh({"tests/cases/", name, "_preload.hex"}, image_mem);
            if (image_mem[0] != 48'(tamarin_frd_tb_sram::MACROS * tamarin_frd_tb_sram::WORDS))
                fail($sformatf("case %s has no SRAM image", name));
        end
    endtask

    // Pins settle from the opposite level, so that every asynchronous reset
    // (rst_n, and the SPI bit logic's reset while spi_cs_n is high) sees an
    // edge. A reset held from time zero is never applied in simulation.
    task automatic chip_reset();
        #(1.0);
        spi_cs_n = 1'b1;
        #(1.0);
        rst_n = 1'b0;
        #(200.0 + $urandom_range(0, 10000) / 1000.0);
        rst_n = 1'b1;
        spi_reset_shadows();
    endtask

    // Every word of the 12 SRAM models from the case's image, before the
    // host writes its own channels over SPI
    task automatic load_image();
        int earlier;
        for (int n = 0; n < tamarin_frd_tb_sram::MACROS * tamarin_frd_tb_sram::WORDS; n++)
            tamarin_frd_tb_sram::image[n] = image_mem[1 + n];
        earlier = tamarin_frd_tb_sram::loaded;
        tamarin_frd_tb_sram::loads++;
        -> tamarin_frd_tb_sram::request;
        #(1.0);
        if (tamarin_frd_tb_sram::misplaced != 0 || !(&tamarin_frd_tb_sram::placed)
            || tamarin_frd_tb_sram::loaded - earlier != tamarin_frd_tb_sram::MACROS)
            fail($sformatf("SRAM image loaded into %0d models, %0d misplaced, slots %03h",
                           tamarin_frd_tb_sram::loaded - earlier, tamarin_frd_tb_sram::misplaced,
                           tamarin_frd_tb_sram::placed));
    endtask

    task automatic load_state();
        logic [59:0] entry;
        for (int n = 1; n <= init_count; n++) begin
            entry = init_mem[n];
            host_write(int'(entry[59:58]), int'(entry[57:56]), int'(entry[55:48]), entry[47:0]);
        end
    endtask

    // Open RX and start the schedule once no stray frame can be taken
    task automatic open_rx(input logic [15:0] flags, input int forbid);
        stray_frames = 1'b0;
        wait (rx_pending == 0);
        #(1000.0);
        reg_write(REG_CTRL, flags | CTRL_RX_ENABLE);
        window_end[forbid] = $realtime;
        #(1500.0);
        schedule_go = 1'b1;
    endtask

    task automatic startup(input int plan, input logic [15:0] flags);
        int forbid;
        forbid = open_window(FORBIDDEN, 0.0);
        card_plan = plan;
        stray_frames = 1'b1;
        chip_reset();
        #(300.0);
        reg_expect(REG_ID, 16'hFFFF, 16'h7A3D, "ID after reset");
        reg_expect(REG_CTRL, 16'h003F, 16'h0000, "CTRL after reset");
        if (plan) begin
            reg_write(REG_CTRL, CTRL_PLAN);
            reg_expect(REG_STATUS, 16'h0003, 16'h0001, "plan B taken while RX is closed");
        end
        if (width == CHANNELS)
            load_image();
        load_state();
        check_state();
        reg_expect(REG_STATUS, 16'h000C, 16'h0000, "STATUS with RX closed");
        open_rx(flags | (plan ? CTRL_PLAN : 16'h0000), forbid);
    endtask

    // Read back the last words written, lane registers included
    task automatic check_state();
        logic [59:0] entry;
        logic [47:0] data;
        logic [47:0] mask;
        for (int n = init_count - 1; n <= init_count; n++) begin
            entry = init_mem[n];
            mask = (entry[57:56] == 2'd2) ? 48'hFFFF_FFFF_FFFF
                 : (entry[57:56] == 2'd3) ? 48'h0000_0000_FFFF : 48'h0000_FFFF_FFFF;
            host_read(int'(entry[59:58]), int'(entry[57:56]), int'(entry[55:48]), data);
            if (data != (entry[47:0] & mask))
                fail($sformatf("host read of lane %0d sel %0d word %0d: %012h, written %012h",
                               entry[59:58], entry[57:56], entry[55:48], data, entry[47:0] & mask));
        end
    endtask

    task automatic wait_schedule_done();
        int last;
        wait ((schedule_stop || schedule_pushed >= frame_count) && rx_pending == 0);
        last = rx_frames - 1;
        fork
            wait (frame_done[last] || (!tx_in_frame && last_matched == last && frame_class(last) != REQUIRED));
            #(20000.0);
        join_any
        disable fork;
        if (!frame_done[last])
            fail($sformatf("last RX frame %0d did not come out whole", last));
        for (int g = last_matched + 1; g <= last; g++)
            if (frame_class(g) == REQUIRED)
                fail($sformatf("RX frame %0d never came out", g));
    endtask

    task automatic wait_flux_done();
        fork
            wait (records_parsed >= record_count && flux_pending < 4);
            #(200000.0);
        join_any
        disable fork;
        if (records_parsed != record_count)
            fail($sformatf("%0d flux records parsed, %0d expected", records_parsed, record_count));
        if (record_count > 0)
            reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'(flux_mem[1]), "FLUX_COUNT");
    endtask

    // Every word of the checked channels against the model, once traffic
    // has stopped. This shows low state bits that no tone has shown yet.
    // A full-width run reads all words through the backdoor, and over SPI
    // only one channel of each lane, the saturating ones among them.
    task automatic check_final_state();
        logic [47:0] data;
        int channel;
        int index;
        $readmemh({"tests/cases/", case_name, "_state.hex"}, state_mem);
        for (int i = 0; i < CHECKED; i++) begin
            channel = checked_channel(i);
            index = compared_index(channel);
            if (width == CHANNELS && channel != 3 && channel != 258 && channel != 508 && channel != 509)
                continue;
            for (int j = 0; j < 6; j++) begin
                host_read(channel % 4, j / 2, (j % 2) * 128 + channel / 4, data);
                if (data != state_mem[index * 6 + j])
                    fail($sformatf("final state of channel %0d, sel %0d word %0d: %012h, expected %012h",
                                   channel, j / 2, (j % 2) * 128 + channel / 4, data, state_mem[index * 6 + j]));
            end
        end
        if (width == CHANNELS)
            check_image();
    endtask

    // Every SRAM word of all 512 channels, read through the backdoor
    int state_words_compared = 0;

    task automatic check_image();
        int earlier;
        int slot;
        logic [47:0] data;
        earlier = tamarin_frd_tb_sram::dumped;
        tamarin_frd_tb_sram::dumps++;
        -> tamarin_frd_tb_sram::request;
        #(1.0);
        if (tamarin_frd_tb_sram::dumped - earlier != tamarin_frd_tb_sram::MACROS) begin
            fail($sformatf("SRAM image read from %0d models", tamarin_frd_tb_sram::dumped - earlier));
            return;
        end
        for (int k = 0; k < CHANNELS; k++) begin
            for (int j = 0; j < 6; j++) begin
                slot = (k % 4) * 3 + j / 2;
                data = tamarin_frd_tb_sram::image[slot * tamarin_frd_tb_sram::WORDS + (j % 2) * 128 + k / 4];
                if (data != state_mem[k * 6 + j])
                    fail($sformatf("final SRAM word of channel %0d, sel %0d word %0d: %012h, expected %012h",
                                   k, j / 2, (j % 2) * 128 + k / 4, data, state_mem[k * 6 + j]));
                state_words_compared++;
            end
        end
    endtask

    task automatic finish_run();
        $display("tones seen %0d, compared %0d, flux records %0d (%0d cut), flux words compared %0d",
                 tones_seen, tones_compared, records_parsed, records_cut, flux_words_compared);
        $display("channels compared %0d, final SRAM words compared %0d", width, state_words_compared);
        $display("worst loop latency %.2f core cycles", worst_latency);
        $display("pin digest %08h over %0d samples", pin_digest, pin_samples);
        if (tamarin_frd_tb_sram::collisions != 0)
            fail($sformatf("%0d SRAM port collisions", tamarin_frd_tb_sram::collisions));
        if (tones_seen == 0)
            fail("no tone came out");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic run_traffic(input int plan);
        startup(plan, CTRL_FLUX_ENABLE);
        wait_schedule_done();
        wait_flux_done();
    endtask

    task automatic run_workload();
        real throughput;
        fork
            begin
                wait (rx_case_frames == 10);
                reg_expect(REG_STATUS, 16'h000C, 16'h0004, "STATUS.rx_in_frame under sustained traffic");
            end
        join_none
        run_traffic(0);
        reg_expect(REG_STATUS, 16'h000C, 16'h0000, "STATUS after the traffic");
        check_final_state();
        throughput = (tones_seen - 1) / ((last_tone_time - first_tone_time) / 1000.0);
        $display("FIGURE throughput_msps %.2f", throughput);
        $display("FIGURE loop_latency_cycles %.2f", worst_latency);
        $display("FIGURE cycles %0d", int'($realtime / period_a));
        if (tones_seen != frame_count * CHANNELS)
            fail($sformatf("%0d tones out for %0d samples in", tones_seen, frame_count * CHANNELS));
        if (width == CHANNELS && (tones_compared != tones_seen || flux_words_compared != record_count * CHANNELS
                                  || state_words_compared != CHANNELS * 6))
            fail($sformatf("full-width run compared %0d of %0d tones, %0d of %0d flux words, %0d SRAM words",
                           tones_compared, tones_seen, flux_words_compared, record_count * CHANNELS,
                           state_words_compared));
    endtask

    // Gaps move the rx_clk phase by a random part of a core period
    task automatic run_gaps(input int plan);
        fork
            forever begin
                @(rx_frame_started);
                rx_phase_step = $urandom_range(1, 999) / 1000.0 * core_period(card_plan);
            end
        join_none
        run_traffic(plan);
    endtask

    task automatic run_plan_switch();
        logic [19:0] row;
        logic [19:0] next;
        int markers;
        real arm_end;
        real last_channel_time;
        startup(1, CTRL_FLUX_ENABLE);
        markers = 0;
        for (int m = 0; m < frame_count; m++) begin
            row = frames_mem[1 + m];
            next = (m + 1 < frame_count) ? frames_mem[2 + m] : row;
            if (!row[17])
                continue;
            if (next[18] == row[18]) begin
                markers++;
                continue;
            end

            // arm anywhere from two frames before the marker frame to 1 us
            // before its last transfer
            wait (rx_case_frames >= m - 1);
            last_channel_time = frame_start[case_frame_global[m - 2]]
                                + (3 * CHANNELS - 1) * 2.0 * core_period(card_plan);
            arm_end = $realtime + 3200.0
                      + $urandom_range(0, 1000) / 1000.0 * (last_channel_time - 1100.0 - $realtime - 3400.0);
            wait_until(arm_end - SPI_LEAD);
            reg_write(REG_CTRL, CTRL_RX_ENABLE | CTRL_FLUX_ENABLE | CTRL_ARM | (next[18] ? CTRL_PLAN : 16'h0));
            if ($realtime > last_channel_time - 1000.0)
                fail("arm write ended too late for the marker");
            if ($realtime + 3400.0 < last_channel_time)
                reg_expect(REG_STATUS, 16'h0002, 16'h0002, "STATUS.armed before the marker");

            wait (rx_case_frames >= m + 2);
            ctrl = CTRL_RX_ENABLE | CTRL_FLUX_ENABLE | (next[18] ? CTRL_PLAN : 16'h0);
            reg_expect(REG_STATUS, 16'h0003, {14'h0, 1'b0, next[18]}, $sformatf("STATUS after switch at frame %0d", m));
            reg_expect(REG_CTRL, 16'h003F, ctrl, "CTRL.arm cleared by the switch");
        end
        wait_schedule_done();
        reg_expect(REG_STATUS, 16'hFF01, {8'(markers), 7'h0, frames_mem[frame_count][18]}, "STATUS marker count");
        wait_flux_done();
    endtask

    // Resets hit the frame in flight at channel 0, 255 or 511
    localparam int POSITIONS [3] = '{0, 255, 511};

    // The chip moves to plan B with RX closed while the card stays at the A
    // rate, then RX opens, so the FIFO overflows. The specification gives
    // only the sticky STATUS bit, which the next rst_n clears.
    task automatic overflow();
        int untimed;
        untimed = open_window(UNTIMED, $realtime);
        reg_write(REG_CTRL, CTRL_PLAN);
        reg_write(REG_CTRL, CTRL_PLAN | CTRL_RX_ENABLE);
        #(4.0 * CHANNELS * 2.0 * period_a);
        reg_expect(REG_STATUS, 16'h0009, 16'h0009, "STATUS.overflow with the card faster than plan B");
        reg_write(REG_CTRL, 16'h0000);
        reg_write(REG_CTRL, CTRL_RX_ENABLE);
        window_end[untimed] = $realtime + 1500.0;
        reg_expect(REG_STATUS, 16'h0009, 16'h0008, "STATUS.overflow kept after the plan is back");
        #(3.0 * CHANNELS * 2.0 * period_a);
    endtask

    task automatic run_reset_chip();
        int near;
        int forbid;
        schedule_loop = 1'b1;
        startup(0, 16'h0000);
        #(8000.0);
        for (int event_number = 0; event_number < 3; event_number++) begin
            if (event_number == 2)
                overflow();
            wait_channel(POSITIONS[event_number]);
            near = open_window(OPTIONAL, $realtime - 600.0);
            rst_n = 1'b0;
            forbid = open_window(FORBIDDEN, $realtime + 1.0);
            window_end[near] = $realtime + 1.0;
            #(50.0 + $urandom_range(0, 150));
            rst_n = 1'b1;
            spi_reset_shadows();

            // first transaction after reset is a write, then its read-back
            reg_write(REG_WDATA0 + 2, 16'hC35A);
            reg_expect(REG_WDATA0 + 2, 16'hFFFF, 16'hC35A, "write in the first transaction after rst_n");
            reg_expect(REG_CTRL, 16'h003F, 16'h0000, "CTRL after rst_n");
            reg_expect(REG_STATUS, 16'h000B, 16'h0000, "STATUS after rst_n");
            if (event_number == 0) begin
                reg_write(7'h0C, 16'hFFFF);
                reg_write(7'h7F, 16'hFFFF);
                reg_expect(7'h0C, 16'hFFFF, 16'h0000, "unused address 0C");
                reg_expect(7'h7F, 16'hFFFF, 16'h0000, "unused address 7F");
                reg_expect(REG_CTRL, 16'h003F, 16'h0000, "CTRL after writes to unused addresses");
            end
            #(4000.0);
            reg_write(REG_CTRL, CTRL_RX_ENABLE);
            window_end[forbid] = $realtime;
            void'(open_window(OPTIONAL, $realtime));
            window_end[windows - 1] = $realtime + 1500.0;
            #(3.0 * CHANNELS * 2.0 * period_a);
        end
        schedule_stop = 1'b1;
        wait_schedule_done();
    endtask

    // Each reset bit set at a channel and cleared so that the clearing
    // write ends on the flag of a later frame.
    task automatic pulse_reset(input logic [15:0] bit_mask, input int position, input int shift = 0);
        real set_end;
        real clear_end;
        int near;
        int forbid;
        wait_channel(position);
        set_end = $realtime + CHANNELS * 2.0 * period_a;
        clear_end = frame_start[rx_frames - 1] + ((position >= 256 ? 3 : 2) * CHANNELS + shift) * 2.0 * period_a;
        wait_until(set_end - SPI_LEAD);
        near = open_window(OPTIONAL, set_end - 600.0);
        reg_write(REG_CTRL, ctrl | bit_mask);
        forbid = open_window(FORBIDDEN, $realtime + 300.0);
        window_end[near] = $realtime + 300.0;
        wait_until(clear_end - SPI_LEAD);
        reg_write(REG_CTRL, ctrl & ~bit_mask);
        window_end[forbid] = $realtime;
        void'(open_window(OPTIONAL, $realtime));
        window_end[windows - 1] = $realtime + 1500.0;
        reg_expect(REG_CTRL, 16'h003F, ctrl, "CTRL just after the reset bit cleared");
        #(2.0 * CHANNELS * 2.0 * period_a);
    endtask

    task automatic run_reset_parts();
        logic [15:0] value;
        schedule_loop = 1'b1;
        startup(0, 16'h0000);
        #(8000.0);
        for (int n = 0; n < 3; n++)
            pulse_reset(CTRL_RX_RESET, POSITIONS[n]);
        for (int n = 0; n < 3; n++)
            pulse_reset(CTRL_CORE_RESET, POSITIONS[n]);

        // the RX release moved across a frame flag one transfer at a time,
        // so that the flag meets the first edge of every release stage
        for (int shift = -8; shift <= 2; shift++)
            pulse_reset(CTRL_RX_RESET, 0, shift);

        // an aborted write of both reset bits and RX closed has no effect
        for (int n = 0; n < 3; n++) begin
            wait_channel(POSITIONS[n]);
            spi(1'b0, REG_CTRL, CTRL_RX_RESET | CTRL_CORE_RESET, value, (n == 0) ? 31 : (n == 1) ? 20 : 8);
            reg_expect(REG_CTRL, 16'h003F, ctrl, "CTRL after an aborted write");
            #(2.0 * CHANNELS * 2.0 * period_a);
        end
        schedule_stop = 1'b1;
        wait_schedule_done();
    endtask

    // Capture time of one channel in case frame n, counted from the frame
    // in flight. Host race frames follow one another without gaps.
    function automatic real visit_time(input int case_frame, input int channel);
        int current;
        current = rx_case_frames - 1;
        return frame_start[case_frame_global[current]]
               + ((case_frame - current) * CHANNELS + channel) * 2.0 * period_a;
    endfunction

    // First case frame whose visit of a channel, moved by an offset, leaves
    // time for a whole transaction ending there
    function automatic int next_visit(input int channel, input int offset);
        int frame;
        frame = rx_case_frames - 1;
        while (visit_time(frame, channel) + offset * period_a - SPI_LEAD < $realtime + 10.0)
            frame++;
        return frame;
    endfunction

    task automatic run_host_race();
        logic [63:0] entry;
        logic [47:0] data;
        int episodes;
        int words;
        int lane;
        int offset;
        int frame;
        int neighbor;
        $readmemh("tests/cases/host_race.hex", race_mem);
        episodes = int'(race_mem[0]);
        words = int'(race_mem[2 + (episodes + 1) * RACE_VISITS]);
        race_channel = 256;
        startup(0, 16'h0000);

        // tone phase of channel 256 written at every cycle offset from 24
        // before to 24 after its capture; a read of the same word lands
        // around the visit of channel 4 in the same lane
        lane = race_channel % 4;
        reg_write(REG_HOST_ADDR, {4'h0, 2'(lane), 2'd0, 8'(race_channel / 4)});
        reg_write(REG_WDATA0, 16'h0000);
        for (int e = 1; e <= episodes; e++) begin
            reg_write(REG_WDATA0 + 1, race_entry(e, 0)[39:24]);
            offset = e - 25;
            frame = next_visit(race_channel, offset);
            wait_until(visit_time(frame, race_channel) + offset * period_a - SPI_LEAD);
            race_next = e;
            race_frame = frame;
            reg_write(REG_HOST_CMD, 16'h0003);

            neighbor = next_visit(4, -offset);
            wait_until(visit_time(neighbor, 4) - offset * period_a - SPI_LEAD);
            reg_write(REG_HOST_CMD, 16'h0001);
            if (e % 8 == 0) begin
                reg_expect(REG_HOST_CMD, 16'h0001, 16'h0000, "HOST_CMD.busy after a read");
                wait (race_frame < 0 && rx_case_frames > frame + 1);
                frame = next_visit(race_channel, -200);
                wait_until(visit_time(frame, race_channel) - 200 * period_a - SPI_LEAD);
                reg_write(REG_HOST_CMD, 16'h0001);
                reg_expect(REG_RDATA0 + 1, 16'hFFFF, race_entry(race_base, race_visits)[39:24],
                           "raced tone phase read between visits");
                reg_expect(REG_RDATA0, 16'hFFFF, 16'h0000, "raced tone phase, low half");
            end
        end
        $display("raced tone phase: %0d writes taken by the visit in flight, %0d after it", race_early, race_late);
        skip[race_channel] = 1'b1;
        race_channel = -1;

        // lane-rewritten words of channel 258, which is frozen, read back
        // after the visit that the write raced
        skip[258] = 1'b1;
        lane = 258 % 4;
        for (int n = 0; n < words; n++) begin
            entry = race_mem[3 + (episodes + 1) * RACE_VISITS + n];
            host_setup(lane, int'(entry[57:56]), int'(entry[55:48]), entry[47:0]);
            offset = -20 + 12 * (n / 4);
            frame = next_visit(258, offset);
            wait_until(visit_time(frame, 258) + offset * period_a - SPI_LEAD);
            reg_write(REG_HOST_CMD, 16'h0003);
            host_read(lane, int'(entry[57:56]), int'(entry[55:48]), data);
            if (data != entry[47:0])
                fail($sformatf("word %02h of sel %0d lane %0d reads %012h after a write of %012h at offset %0d",
                               entry[55:48], entry[57:56], lane, data, entry[47:0], offset));
        end
        schedule_stop = 1'b1;
        wait_schedule_done();
    endtask

    // ------------------------------------------------------------------------
    // Sticky status clears
    // ------------------------------------------------------------------------

    // Lane latency L of the specification, which places the dealing of a
    // channel L core cycles before its tone's tx_clk edge (within a cycle)
    localparam int LANE_LATENCY = 18;

    // Writes take effect about this many core cycles after the 32nd edge
    localparam int COMMIT_CYCLES = 3;

    // Time from a channel's capture to its tone's tx_clk edge
    real tone_delay = 0.0;

    // Rows built in place: plan, ramp on channel 0, marker on channel 511 and
    // leading gap of each case frame
    task automatic clear_rows(input int frames, input int plan);
        frame_count = frames;
        for (int m = 0; m < frames; m++)
            frames_mem[1 + m] = {1'b0, 1'(plan), 2'b00, 16'd0};
    endtask

    task automatic row_ramp(input int m);
        frames_mem[1 + m][16] = 1'b1;
    endtask

    task automatic row_marker(input int m);
        frames_mem[1 + m][17] = 1'b1;
    endtask

    task automatic row_gap(input int m, input int gap);
        frames_mem[1 + m][15:0] = 16'(gap);
    endtask

    task automatic rows_plan(input int first, input int plan);
        for (int m = first; m < frame_count; m++)
            frames_mem[1 + m][18] = 1'(plan);
    endtask

    task automatic wait_frame(input int case_frame);
        wait (rx_case_frames > case_frame);
    endtask

    // Middle of the first core cycle that starts at or after a time, so that
    // an SCK edge placed there is one whole cycle from the next
    function automatic real core_middle(input real when, input int plan);
        real period;
        real first;
        period = core_period(plan);
        first = (plan ? phase_b : phase_a) + period / 2.0;
        return first + $ceil((when - first) / period) * period + period / 2.0;
    endfunction

    // Case frame sent at the plan A rate while the core runs plan B, so the
    // FIFO overflows once in it. Frames near it have no latency bound.
    task automatic fast_frame(input int m);
        int untimed;
        wait (rx_case_frames == m && last_channel == CHANNELS - 1);
        card_plan = 0;
        untimed = open_window(UNTIMED, $realtime);
        wait (rx_case_frames == m + 1 && last_channel == CHANNELS - 1);
        card_plan = 1;
        window_end[untimed] = $realtime + 100.0;
    endtask

    // Capture to tone edge of channel 511 in a whole frame, for the plan
    // the core and card run now
    task automatic measure_tone_delay(input int m);
        int frame;
        wait_frame(m);
        frame = case_frame_global[m];
        wait_tx_length(frame);
        if (tx_length[frame] != CHANNELS) begin
            fail($sformatf("case frame %0d did not come out whole for the timing reference", m));
            return;
        end
        tone_delay = tx_end[frame] - capture[frame][CHANNELS - 1];
    endtask

    task automatic wait_tx_length(input int frame);
        real limit;
        limit = $realtime + 30000.0;
        while (tx_length[frame] < 0 && $realtime < limit)
            #(50.0);
    endtask

    // Core cycle in which channel 511 of a started case frame is dealt
    function automatic real marker_dealt(input int m, input int plan);
        return frame_start[case_frame_global[m]] + (CHANNELS - 1) * 2.0 * core_period(plan)
               + tone_delay - LANE_LATENCY * core_period(plan);
    endfunction

    // Chip in plan B, all channel words zero, tones checked only for their
    // amplitude, and a few registers loaded to show that a clear leaves them
    task automatic clear_startup(input logic [15:0] flags);
        int forbid;
        for (int k = 0; k < CHANNELS; k++)
            skip[k] = 1'b1;
        for (int n = 1; n <= tamarin_frd_tb_sram::MACROS * tamarin_frd_tb_sram::WORDS; n++)
            image_mem[n] = '0;

        forbid = open_window(FORBIDDEN, 0.0);
        card_plan = 1;
        stray_frames = 1'b1;
        chip_reset();
        #(300.0);
        reg_write(REG_CTRL, CTRL_PLAN);
        reg_expect(REG_STATUS, 16'hFF0B, 16'h0001, "STATUS in plan B with RX closed");
        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h0000, "FLUX_COUNT after rst_n");
        load_image();
        reg_write(REG_HOST_ADDR, 16'h0A5C);
        reg_write(REG_WDATA0, 16'h3C96);
        open_rx(flags | CTRL_PLAN, forbid);
    endtask

    task automatic clear_unchanged(input logic [15:0] flags, input string what);
        reg_expect(REG_CTRL, 16'h003F, flags, {"CTRL after ", what});
        reg_expect(REG_HOST_ADDR, 16'h0FFF, 16'h0A5C, {"HOST_ADDR after ", what});
        reg_expect(REG_WDATA0, 16'hFFFF, 16'h3C96, {"HOST_WDATA0 after ", what});
    endtask

    task automatic run_clear_status();
        localparam int SWEEP_MARKERS = 35;
        localparam int SWEEP_FAST = 54;
        localparam int OVERFLOW_OFFSETS [6] = '{-100, -30, -8, 0, 8, 40};
        logic [15:0] flags;
        logic [15:0] status;
        logic [15:0] count;
        logic [15:0] value;
        int outcome [-8:8];
        int last_shown;
        int first_cleared;
        int drop;
        int frame;
        real dealt;
        real edge32;
        real arrival;
        real earliest;
        real latest;

        // Schedule
        clear_rows(68, 1);
        row_ramp(2);
        row_marker(3);
        row_marker(4);
        row_ramp(6);
        row_gap(9, 32);
        row_ramp(22);
        row_marker(23);
        row_gap(26, 32);
        row_marker(27);
        row_ramp(29);
        for (int m = SWEEP_MARKERS; m <= SWEEP_MARKERS + 16; m++)
            row_marker(m);
        for (int p = 0; p < 6; p++)
            row_gap(SWEEP_FAST + 2 * p + 1, 32);

        // Records: two cut short by the ramp frame 4 and 7 frames later
        record_count = 4;
        flux_mem[1] = 32'h0000_0004;
        for (int r = 0; r < record_count; r++)
            flux_mem[2 + r * (width + 1)] = {16'hA5C3, 15'(r + 1), 1'(r % 2)};

        fork
            fast_frame(8);
            fast_frame(25);
            for (int p = 0; p < 6; p++)
                fast_frame(SWEEP_FAST + 2 * p);
        join_none

        flags = CTRL_PLAN | CTRL_RX_ENABLE | CTRL_FLUX_ENABLE;
        clear_startup(CTRL_FLUX_ENABLE);

        // All three fields set
        wait_frame(10);
        reg_expect(REG_STATUS, 16'hFF08, 16'h0208, "STATUS after two markers and an overflow");
        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8002, "FLUX_COUNT after a record ended early");

        // Writes of 0 and of bits outside the fields
        reg_write(REG_STATUS, 16'h0000);
        reg_write(REG_STATUS, 16'h00F7);
        reg_write(REG_FLUX_COUNT, 16'h0000);
        reg_write(REG_FLUX_COUNT, 16'h7FFF);
        reg_expect(REG_STATUS, 16'hFF08, 16'h0208, "STATUS after writes of 0000 and 00F7");
        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8002, "FLUX_COUNT after writes of 0000 and 7FFF");
        clear_unchanged(flags, "writes of 0");

        // One field at a time
        reg_write(REG_STATUS, 16'h0008);
        reg_expect(REG_STATUS, 16'hFF08, 16'h0200, "first read after clearing STATUS[3] alone");
        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8002, "FLUX_COUNT after clearing STATUS[3]");
        reg_write(REG_STATUS, 16'h0100);
        reg_expect(REG_STATUS, 16'hFF08, 16'h0000, "first read after clearing the marker count with bit 8");
        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8002, "FLUX_COUNT after clearing the marker count");
        reg_write(REG_FLUX_COUNT, 16'h8000);
        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h0002, "first read after clearing FLUX_COUNT[15]");
        reg_expect(REG_STATUS, 16'hFF0B, 16'h0001, "STATUS after clearing FLUX_COUNT[15]");
        clear_unchanged(flags, "the clears");
        if (rx_case_frames > 21)
            fail("single clears ran into the next events");

        // Write-back of a value read before a new event
        wait_frame(24);
        #(1000.0);
        reg_read(REG_STATUS, status);
        if ((status & 16'hFF08) != 16'h0100)
            fail($sformatf("STATUS reads %04h after one marker following the clear, expected 0100", status & 16'hFF08));
        reg_read(REG_FLUX_COUNT, count);
        if (count != 16'h0003)
            fail($sformatf("FLUX_COUNT reads %04h before the next early end, expected 0003", count));
        wait_frame(26);
        reg_write(REG_STATUS, status);
        reg_expect(REG_STATUS, 16'hFF08, 16'h0008,
                   "STATUS after writing back a value read before an overflow (overflow seen after a clear)");
        wait_frame(28);
        #(1000.0);
        reg_read(REG_STATUS, value);
        if ((value & 16'hFF08) != 16'h0108)
            fail($sformatf("STATUS reads %04h with a marker and an overflow, expected 0108", value & 16'hFF08));
        reg_write(REG_STATUS, value);
        reg_expect(REG_STATUS, 16'hFF08, 16'h0000, "STATUS after writing back 0108");
        wait_frame(30);
        #(1000.0);
        reg_write(REG_FLUX_COUNT, count);
        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h8004,
                   "FLUX_COUNT after writing back a value read before an early end (early end seen after a clear)");
        reg_read(REG_FLUX_COUNT, value);
        reg_write(REG_FLUX_COUNT, value);
        reg_expect(REG_FLUX_COUNT, 16'hFFFF, 16'h0004, "FLUX_COUNT after writing back 8004");
        if (rx_case_frames > 33)
            fail("write-back steps ran into the marker sweep");

        // Marker sweep, one core cycle a frame. Offset d puts the clearing
        // cycle d cycles after the marker is dealt, so a marker shows for
        // d <= 0 and is cleared for d > 0, give or take the few cycles that
        // the pins cannot resolve.
        measure_tone_delay(SWEEP_MARKERS - 2);
        for (int d = -8; d <= 8; d++) begin
            wait_frame(SWEEP_MARKERS + d + 8);
            dealt = marker_dealt(SWEEP_MARKERS + d + 8, 1);
            edge32 = core_middle(dealt - COMMIT_CYCLES * period_b, 1) + d * period_b;
            wait_until(edge32 - SPI_LEAD);
            reg_write(REG_STATUS, 16'hFF00);
            reg_read(REG_STATUS, value);
            outcome[d] = int'(value[15:8]);
        end
        last_shown = -9;
        first_cleared = 9;
        for (int d = -8; d <= 8; d++) begin
            if (outcome[d] > 1)
                fail($sformatf("marker sweep offset %0d: count %0d, expected 0 or 1", d, outcome[d]));
            if (outcome[d] == 1)
                last_shown = d;
            if (outcome[d] == 0 && first_cleared == 9)
                first_cleared = d;
        end
        $display("marker sweep, count per offset -8 to 8: %s",
                 $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                           outcome[-8], outcome[-7], outcome[-6], outcome[-5], outcome[-4], outcome[-3],
                           outcome[-2], outcome[-1], outcome[0], outcome[1], outcome[2], outcome[3],
                           outcome[4], outcome[5], outcome[6], outcome[7], outcome[8]));
        for (int d = -8; d <= -5; d++)
            if (outcome[d] != 1)
                fail($sformatf("marker dealt %0d cycles after the clear did not show", -d));
        for (int d = 5; d <= 8; d++)
            if (outcome[d] != 0)
                fail($sformatf("marker dealt %0d cycles before the clear was not cleared", d));
        if (last_shown > first_cleared)
            fail($sformatf("marker sweep not monotonic: shown at offset %0d, cleared at %0d", last_shown, first_cleared));

        // Overflow sweep. The drop reaches the core after the last transfer
        // that entered the FIFO and no later than the dealing of the last
        // tone of the short TX frame, so a clear before the first must leave
        // STATUS[3] set and one after the second must leave it clear.
        wait_tx_length(case_frame_global[8]);
        drop = tx_length[case_frame_global[8]];
        if (drop <= 0 || drop >= CHANNELS) begin
            fail($sformatf("overflow frame came out with %0d tones", drop));
            drop = 1;
        end
        latest = tx_end[case_frame_global[8]] - frame_start[case_frame_global[8]] - LANE_LATENCY * period_b;
        for (int p = 0; p < 6; p++) begin
            wait_frame(SWEEP_FAST + 2 * p - 1);
            arrival = frame_start[case_frame_global[SWEEP_FAST + 2 * p - 1]]
                      + (CHANNELS - 1) * 2.0 * period_b + 2.0 * period_a + latest;
            edge32 = core_middle(arrival - COMMIT_CYCLES * period_b, 1) + OVERFLOW_OFFSETS[p] * period_b;
            wait_until(edge32 - SPI_LEAD);
            reg_write(REG_STATUS, 16'h0008);
            #(1000.0);
            reg_read(REG_STATUS, value);
            frame = case_frame_global[SWEEP_FAST + 2 * p];
            wait_tx_length(frame);
            if (tx_length[frame] <= 0 || tx_length[frame] >= CHANNELS) begin
                fail($sformatf("overflow sweep frame came out with %0d tones", tx_length[frame]));
                continue;
            end
            earliest = capture[frame][tx_length[frame] - 1] + 2.0 * period_b;
            arrival = tx_end[frame] - (LANE_LATENCY - 3) * period_b;
            $display("overflow sweep: %0d tones, clear %.1f cycles after the earliest and %.1f after the latest arrival, STATUS[3] %0d",
                     tx_length[frame], (edge32 + COMMIT_CYCLES * period_b - earliest) / period_b,
                     (edge32 + COMMIT_CYCLES * period_b - arrival) / period_b, value[3]);
            if (edge32 + (COMMIT_CYCLES + 1) * period_b < earliest && value[3] != 1'b1)
                fail("overflow that reached the core after the clear did not show");
            if (edge32 + (COMMIT_CYCLES - 1) * period_b > arrival && value[3] != 1'b0)
                fail("overflow that reached the core before the clear was not cleared");
        end

        wait_schedule_done();
        wait_flux_done();
        reg_expect(REG_STATUS, 16'hFF03, 16'h0001, "STATUS after the schedule");
    endtask

    // Overflow, clear, then a reset bit: the reset's own return of the drop
    // toggle to 0 must not set STATUS[3] again.
    task automatic run_clear_resets();
        logic [15:0] reset_bit;
        int base;
        int overflows;
        bit held;
        int untimed;
        string reset_name;
        string clock_state;
        string what;

        clear_rows(59, 1);
        for (int c = 0; c < 8; c++) begin
            base = 2 + 7 * c;
            row_gap(base + 1, 32);
            row_gap(base + 3, 32);
        end
        fork
            for (int c = 0; c < 8; c++) begin
                fast_frame(2 + 7 * c);
                if (c[1])
                    fast_frame(4 + 7 * c);
            end
        join_none

        clear_startup(16'h0000);
        for (int c = 0; c < 8; c++) begin
            base = 2 + 7 * c;
            reset_bit = c[0] ? CTRL_CORE_RESET : CTRL_RX_RESET;
            overflows = c[1] ? 2 : 1;
            held = c[2];
            reset_name = c[0] ? "core_reset" : "rx_reset";
            clock_state = held ? "stopped" : "running";
            what = $sformatf("%0d overflow(s), clear, %s with rx_clk %s", overflows, reset_name, clock_state);

            wait_frame(base + 3);
            reg_expect(REG_STATUS, 16'h0008, 16'h0008, {"STATUS[3] before the clear: ", what});
            reg_write(REG_STATUS, 16'h0008);
            reg_expect(REG_STATUS, 16'h0008, 16'h0000, {"STATUS[3] after the clear: ", what});

            untimed = open_window(UNTIMED, $realtime);
            if (held) begin
                rx_clock_held = 1'b1;
                #(100.0);
            end
            reg_write(REG_CTRL, ctrl | reset_bit);
            #(500.0);
            reg_expect(REG_STATUS, 16'h0008, 16'h0000, {"STATUS[3] with the reset bit set: ", what});
            reg_write(REG_CTRL, ctrl & ~reset_bit);
            reg_expect(REG_STATUS, 16'h0008, 16'h0000, {"STATUS[3] after the reset bit cleared: ", what});
            if (held) begin
                #(300.0);
                rx_clock_held = 1'b0;
            end
            #(2000.0);
            reg_expect(REG_STATUS, 16'h0008, 16'h0000, {"STATUS[3] once rx_clk has run: ", what});
            window_end[untimed] = $realtime + 1500.0;
            if (rx_case_frames > base + 7)
                fail({"reset steps ran into the next overflow: ", what});
        end
        wait_schedule_done();
    endtask

    // Armed markers with a clear of both STATUS fields written around each
    // switch, B to A and back twice
    task automatic run_clear_switch();
        localparam int SWITCH_OFFSETS [4] = '{-12, 0, 12, 30};
        int marker;
        int plan;
        real dealt;
        real edge32;

        clear_rows(42, 1);
        row_gap(3, 32);
        row_marker(5);
        row_marker(6);
        for (int s = 0; s < 4; s++) begin
            marker = 10 + 8 * s;
            row_marker(marker);
            rows_plan(marker + 1, s % 2 ? 1 : 0);
            row_gap(marker + 1, 40);
            row_marker(marker + 4);
        end
        fork
            fast_frame(2);
        join_none

        clear_startup(16'h0000);
        plan = 1;
        for (int s = 0; s < 4; s++) begin
            marker = 10 + 8 * s;
            measure_tone_delay(marker - 3);
            wait_frame(marker - 1);
            reg_write(REG_CTRL, CTRL_RX_ENABLE | CTRL_ARM | (plan ? 16'h0000 : CTRL_PLAN));
            reg_expect(REG_STATUS, 16'h0003, {14'h0, 1'b1, 1'(plan)}, "STATUS armed before the marker");

            wait_frame(marker);
            dealt = marker_dealt(marker, plan);
            edge32 = core_middle(dealt - COMMIT_CYCLES * core_period(plan), plan)
                     + SWITCH_OFFSETS[s] * core_period(plan);
            wait_until(edge32 - SPI_LEAD);
            reg_write(REG_STATUS, 16'hFF08);
            plan = 1 - plan;
            ctrl = CTRL_RX_ENABLE | (plan ? CTRL_PLAN : 16'h0000);

            wait_frame(marker + 2);
            reg_expect(REG_STATUS, 16'hFF0B, {14'h0, 1'b0, 1'(plan)},
                       $sformatf("STATUS after a switch with a clear %0d cycles after the armed marker",
                                 SWITCH_OFFSETS[s]));
            reg_expect(REG_CTRL, 16'h003F, ctrl, "CTRL.arm cleared by the switch");
            wait_frame(marker + 5);
            #(1000.0);
            reg_expect(REG_STATUS, 16'hFF00, 16'h0100, "marker count after the switch");
        end
        wait_schedule_done();
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("plan=%s", plan_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_a));
        void'($urandom(seed));
        phase_a  = $urandom_range(0, 7000) / 1000.0;
        phase_b  = $urandom_range(0, 8900) / 1000.0;
        phase_rx = $urandom_range(100, 29000) / 1000.0;
        seeded = 1'b1;
        spi_reset_shadows();
        for (int g = 0; g < MAX_FRAMES; g++) begin
            frame_done[g] = 1'b0;
            frame_seen[g] = 1'b0;
            tx_length[g] = -1;
        end
        for (int k = 0; k < CHANNELS; k++)
            skip[k] = 1'b0;

        case (test)
            "workload":    begin load_case("workload");                run_workload(); end
            "gaps":        begin load_case({"gaps_", plan_name});      run_gaps(plan_name == "b"); end
            "ramps":       begin load_case("ramps");                   run_traffic(0); check_final_state(); end
            "plan_switch": begin load_case("plan_switch");             run_plan_switch(); end
            "reset_chip":  begin load_case("frozen");                  run_reset_chip(); end
            "reset_parts": begin load_case("frozen");                  run_reset_parts(); end
            "host_race":   begin load_case("host_race");               run_host_race(); end
            "clear_status": begin load_case("frozen");               run_clear_status(); end
            "clear_resets": begin load_case("frozen");               run_clear_resets(); end
            "clear_switch": begin load_case("frozen");               run_clear_switch(); end
            default:       fail({"unknown test ", test});
        endcase
        finish_run();
    end

    initial begin : watchdog
        #(6.0e6);
        $display("BENCH FAIL: watchdog after 6 ms");
        $finish;
    end

endmodule

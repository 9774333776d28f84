// ============================================================================
// frd_sram_count.sv : SRAM port states and workload phases
// ============================================================================

// Windows come from plusargs +sram_window1=NAME:FROM_NS:TO_NS and
// +sram_window2=...; an edge at FROM_NS counts, one at TO_NS does not.

package frd_sram_count_windows;

    localparam int WINDOWS = 2;

    typedef struct {
        string name;
        real   from_ns;
        real   to_ns;
    } window_t;

    function automatic void read(output window_t windows [WINDOWS], output int count);
        string text;
        string fields [3];
        int    field;
        int    start;
        count = 0;
        for (int w = 0; w < WINDOWS; w++) begin
            windows[w].name = "";
            windows[w].from_ns = 0.0;
            windows[w].to_ns = 0.0;
            if (!$value$plusargs($sformatf("sram_window%0d=%%s", w + 1), text))
                continue;
            field = 0;
            start = 0;
            for (int i = 0; i <= text.len(); i++) begin
                if (i == text.len() || text.getc(i) == ":") begin
                    if (field < 3)
                        fields[field] = text.substr(start, i - 1);
                    field++;
                    start = i + 1;
                end
            end
            if (field != 3) begin
                $display("SRAM_COUNT_ERROR|window %0d '%s' is not NAME:FROM_NS:TO_NS", w + 1, text);
                continue;
            end
            windows[count].name = fields[0];
            windows[count].from_ns = fields[1].atoreal();
            windows[count].to_ns = fields[2].atoreal();
            count++;
        end
    endfunction

endpackage

// ============================================================================
// One port of one macro
// ============================================================================

// States are indexed {MEN, WEN, REN}, as the clock pin's when groups name them
module frd_sram_port_count #(
    parameter string MASTER = "",
    parameter string PORT   = "A"
) (
    input wire clk,
    input wire men,
    input wire wen,
    input wire ren
);

    import frd_sram_count_windows::*;

    window_t windows [WINDOWS];
    int      window_count;
    longint  edges = 0;
    longint  states [8];
    longint  window_edges [WINDOWS];
    longint  window_states [WINDOWS][8];
    longint  unknown = 0;
    string   path;

    initial begin
        path = $sformatf("%m");
        read(windows, window_count);
        for (int s = 0; s < 8; s++) begin
            states[s] = 0;
            for (int w = 0; w < WINDOWS; w++)
                window_states[w][s] = 0;
        end
        for (int w = 0; w < WINDOWS; w++)
            window_edges[w] = 0;
    end

    always @(posedge clk) begin
        if ($isunknown({men, wen, ren})) begin
            unknown++;
        end else begin
            edges++;
            states[{men, wen, ren}]++;
            for (int w = 0; w < window_count; w++) begin
                if ($realtime >= windows[w].from_ns && $realtime < windows[w].to_ns) begin
                    window_edges[w]++;
                    window_states[w][{men, wen, ren}]++;
                end
            end
        end
    end

    function automatic string row(input longint total, input longint counts [8]);
        string text;
        text = $sformatf("%0d", total);
        for (int s = 0; s < 8; s++)
            text = {text, $sformatf("|%0d", counts[s])};
        return text;
    endfunction

    final begin
        $display("SRAM_PORT|%s|%s|%s|run|0|%.3f|%0d|%s", path, MASTER, PORT, $realtime, unknown, row(edges, states));
        for (int w = 0; w < window_count; w++)
            $display("SRAM_PORT|%s|%s|%s|%s|%.3f|%.3f|0|%s", path, MASTER, PORT, windows[w].name, windows[w].from_ns,
                     windows[w].to_ns, row(window_edges[w], window_states[w]));
    end

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist frd_sram_port_count #(
    .MASTER ("RM_IHPSG13_1P_256x48_c2_bm_bist"),
    .PORT   ("A")
) u_count_a (
    .clk (A_CLK),
    .men (A_MEN),
    .wen (A_WEN),
    .ren (A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist frd_sram_port_count #(
    .MASTER ("RM_IHPSG13_2P_256x32_c2_bm_bist"),
    .PORT   ("A")
) u_count_a (
    .clk (A_CLK),
    .men (A_MEN),
    .wen (A_WEN),
    .ren (A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist frd_sram_port_count #(
    .MASTER ("RM_IHPSG13_2P_256x32_c2_bm_bist"),
    .PORT   ("B")
) u_count_b (
    .clk (B_CLK),
    .men (B_MEN),
    .wen (B_WEN),
    .ren (B_REN)
);

// ============================================================================
// Lane clock and samples
// ============================================================================

module frd_lane_clock_count (
    input wire clk,
    input wire smp_valid
);

    import frd_sram_count_windows::*;

    window_t windows [WINDOWS];
    int      window_count;
    real     period_ns = 0.0;
    longint  cycles = 0;
    longint  samples = 0;
    longint  window_cycles [WINDOWS];
    longint  window_samples [WINDOWS];
    string   path;

    initial begin
        path = $sformatf("%m");
        read(windows, window_count);
        void'($value$plusargs("period_ns=%f", period_ns));
        for (int w = 0; w < WINDOWS; w++) begin
            window_cycles[w] = 0;
            window_samples[w] = 0;
        end
    end

    always @(posedge clk) begin
        cycles++;
        if (smp_valid === 1'b1)
            samples++;
        for (int w = 0; w < window_count; w++) begin
            if ($realtime >= windows[w].from_ns && $realtime < windows[w].to_ns) begin
                window_cycles[w]++;
                if (smp_valid === 1'b1)
                    window_samples[w]++;
            end
        end
    end

    final begin
        $display("SRAM_CLOCK|%s|run|0|%.3f|%.3f|%0d|%0d", path, $realtime, period_ns, cycles, samples);
        for (int w = 0; w < window_count; w++)
            $display("SRAM_CLOCK|%s|%s|%.3f|%.3f|%.3f|%0d|%0d", path, windows[w].name, windows[w].from_ns,
                     windows[w].to_ns, period_ns, window_cycles[w], window_samples[w]);
    end

endmodule

bind frd_lane frd_lane_clock_count u_clock_count (
    .clk       (clk),
    .smp_valid (smp_valid)
);

// ============================================================================
// Workload phases at the pins
// ============================================================================

// Traffic runs from the RX edge that carries the first frame's channel 0 to
// the TX edge of the last tone. SPI phases run from spi_cs_n falling to
// spi_cs_n rising of the transactions before and after the traffic.
module frd_workload_phases (
    input wire        tx_clk,
    input wire [23:0] tx_tone,
    input wire        tx_frame,
    input wire        spi_cs_n,
    input wire        rst_n
);

    localparam int TRANSACTIONS = 4096;

    real    spi_start [TRANSACTIONS];
    real    spi_end [TRANSACTIONS];
    int     spi_count = 0;
    real    rx_fall = 0.0;
    real    traffic_start = -1.0;
    real    traffic_end = -1.0;
    int     rx_frames = 0;
    int     tx_frames = 0;
    longint tones = 0;
    bit     tx_in_frame = 1'b0;
    bit     reset_seen = 1'b0;

    always @(negedge rst_n)
        reset_seen = 1'b1;

    // SPI transactions after the first rst_n
    always @(negedge spi_cs_n) begin
        if (reset_seen && spi_count < TRANSACTIONS)
            spi_start[spi_count] = $realtime;
    end

    always @(posedge spi_cs_n) begin
        if (reset_seen && spi_count < TRANSACTIONS && $realtime > 0.0) begin
            spi_end[spi_count] = $realtime;
            spi_count++;
        end
    end

    // RX frame starts the capture takes
    // The negedge sample is written at the next posedge, so its pin time is
    // the negedge before it.
    always @(negedge u_rx_cap.clk)
        rx_fall = $realtime;

    always @(posedge u_rx_cap.clk) begin
        if (u_rx_cap.wr_en === 1'b1 && (u_rx_cap.a_start === 1'b1 || u_rx_cap.b_start === 1'b1)) begin
            if (rx_frames == 0)
                traffic_start = (u_rx_cap.a_start === 1'b1) ? rx_fall : $realtime;
            rx_frames++;
        end
    end

    // TX tones as the bench takes them
    always @(posedge tx_clk or negedge tx_clk) begin
        if (reset_seen && rst_n === 1'b1) begin
            if (tx_frame === 1'b1) begin
                tx_in_frame = 1'b1;
                tx_frames++;
            end else if (tx_in_frame && tx_tone === 24'd0) begin
                tx_in_frame = 1'b0;
            end
            if (tx_in_frame && !$isunknown(tx_tone)) begin
                tones++;
                traffic_end = $realtime;
            end
        end
    end

    final begin
        int   programmed;
        int   read_back;
        int   during;
        real  program_start;
        real  program_end;
        real  readback_start;
        real  readback_end;
        programmed = 0;
        read_back = 0;
        during = 0;
        program_start = -1.0;
        program_end = -1.0;
        readback_start = -1.0;
        readback_end = -1.0;
        for (int t = 0; t < spi_count; t++) begin
            if (spi_end[t] <= traffic_start) begin
                if (programmed == 0)
                    program_start = spi_start[t];
                program_end = spi_end[t];
                programmed++;
            end else if (spi_start[t] >= traffic_end) begin
                if (read_back == 0)
                    readback_start = spi_start[t];
                readback_end = spi_end[t];
                read_back++;
            end else begin
                during++;
            end
        end
        $display("SRAM_PHASE|programming|%.3f|%.3f|%0d transactions", program_start, program_end, programmed);
        $display("SRAM_PHASE|traffic|%.3f|%.3f|%0d RX frames, %0d TX frames, %0d tones, %0d transactions",
                 traffic_start, traffic_end, rx_frames, tx_frames, tones, during);
        $display("SRAM_PHASE|readback|%.3f|%.3f|%0d transactions", readback_start, readback_end, read_back);
        $display("SRAM_PHASE|run|0.000|%.3f|%0d transactions in all", $realtime, spi_count);
    end

endmodule

bind tamarin_frd frd_workload_phases u_workload_phases (
    .tx_clk   (tx_clk),
    .tx_tone  (tx_tone),
    .tx_frame (tx_frame),
    .spi_cs_n (spi_cs_n),
    .rst_n    (rst_n)
);

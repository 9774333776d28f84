// ============================================================================
// lane_miter_tb.sv : lane against a changed copy on the same inputs
// ============================================================================

`timescale 1ns/1ps

module lane_miter_tb;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        smp_valid = 1'b0;
    logic [6:0]  smp_chan = '0;
    logic [23:0] smp_data = '0;
    logic        smp_ramp = 1'b0;
    logic        flux_req = 1'b0;
    logic [6:0]  flux_chan = '0;
    logic        host_req = 1'b0;
    logic        host_we = 1'b0;
    logic [1:0]  host_sel = '0;
    logic [7:0]  host_addr = '0;
    logic [47:0] host_wdata = '0;

    logic        tone_valid [2];
    logic [23:0] tone_data  [2];
    logic        flux_valid [2];
    logic [23:0] flux_data  [2];
    logic        host_ack   [2];
    logic [47:0] host_rdata [2];
    logic [3:0]  scan_out   [2];

    always #3.571 clk = ~clk;

    // The instance names select the SRAM models' image slots
    frd_lane u_lane0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .smp_valid  (smp_valid),
        .smp_chan   (smp_chan),
        .smp_data   (smp_data),
        .smp_ramp   (smp_ramp),
        .tone_valid (tone_valid[0]),
        .tone_data  (tone_data[0]),
        .flux_req   (flux_req),
        .flux_chan  (flux_chan),
        .flux_valid (flux_valid[0]),
        .flux_data  (flux_data[0]),
        .host_req   (host_req),
        .host_we    (host_we),
        .host_sel   (host_sel),
        .host_addr  (host_addr),
        .host_wdata (host_wdata),
        .host_ack   (host_ack[0]),
        .host_rdata (host_rdata[0]),
        .scan_en    (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out[0])
    );

    frd_lane_changed u_lane1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .smp_valid  (smp_valid),
        .smp_chan   (smp_chan),
        .smp_data   (smp_data),
        .smp_ramp   (smp_ramp),
        .tone_valid (tone_valid[1]),
        .tone_data  (tone_data[1]),
        .flux_req   (flux_req),
        .flux_chan  (flux_chan),
        .flux_valid (flux_valid[1]),
        .flux_data  (flux_data[1]),
        .host_req   (host_req),
        .host_we    (host_we),
        .host_sel   (host_sel),
        .host_addr  (host_addr),
        .host_wdata (host_wdata),
        .host_ack   (host_ack[1]),
        .host_rdata (host_rdata[1]),
        .scan_en    (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out[1])
    );

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    int cycles = 0;
    int differ_any = 0;
    int differ_tone = 0;
    int differ_flux = 0;
    int differ_host = 0;

    // Every output in every cycle, and separately each output in the cycles
    // in which the top takes it
    always @(negedge clk) begin
        if (rst_n && cycles > 4) begin
            if ({tone_valid[0], tone_data[0], flux_valid[0], flux_data[0], host_ack[0], host_rdata[0]}
                !== {tone_valid[1], tone_data[1], flux_valid[1], flux_data[1], host_ack[1], host_rdata[1]}) begin
                differ_any++;
                if (differ_any <= 5)
                    $display("cycle %0d: tone %b %06h / %b %06h, flux %b %06h / %b %06h, host %b %012h / %b %012h",
                             cycles, tone_valid[0], tone_data[0], tone_valid[1], tone_data[1],
                             flux_valid[0], flux_data[0], flux_valid[1], flux_data[1],
                             host_ack[0], host_rdata[0], host_ack[1], host_rdata[1]);
            end
            if (tone_valid[0] !== tone_valid[1] || (tone_valid[0] && tone_data[0] !== tone_data[1]))
                differ_tone++;
            if (flux_valid[0] !== flux_valid[1] || (flux_valid[0] && flux_data[0] !== flux_data[1]))
                differ_flux++;
            if (host_ack[0] !== host_ack[1] || (host_ack[0] && host_rdata[0] !== host_rdata[1]))
                differ_host++;
        end
    end

    // Where the survivors act inside: the SRAM ports, the ramp cosine and
    // sine, and the host tone strobe, as the clock edge takes them and in
    // reset too. A count above zero shows that the inputs reached the change.
    int inner = 0;

    always @(posedge clk) begin
        if (cycles > 4
            && ({u_lane0.tone_rd_en, u_lane0.tone_rd_addr, u_lane0.tone_wr_en, u_lane0.tone_wr_addr,
                 u_lane0.track_rd_en, u_lane0.track_rd_addr, u_lane0.track_wr_en, u_lane0.track_wr_addr,
                 u_lane0.coef_en, u_lane0.coef_we, u_lane0.coef_addr, u_lane0.ramp_cos, u_lane0.ramp_sin,
                 u_lane0.u_sched.host_tone_read}
                !== {u_lane1.tone_rd_en, u_lane1.tone_rd_addr, u_lane1.tone_wr_en, u_lane1.tone_wr_addr,
                     u_lane1.track_rd_en, u_lane1.track_rd_addr, u_lane1.track_wr_en, u_lane1.track_wr_addr,
                     u_lane1.coef_en, u_lane1.coef_we, u_lane1.coef_addr, u_lane1.ramp_cos, u_lane1.ramp_sin,
                     u_lane1.u_sched.host_tone_read}))
            inner++;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int seed = 1;
    int length = 200000;
    int samples = 0;
    int frames = 0;
    int host_accesses = 0;
    int flux_reads = 0;
    int resets = 0;
    int aimed_resets = 0;

    int gap = 0;
    int next_gap = 8;
    int channel = 0;
    bit frame_ramp = 1'b0;
    int host_state = 0;
    int flux_wait = 0;

    task automatic host_start(input int sel, input int address, input bit write, input logic [47:0] data);
        host_req   = 1'b1;
        host_sel   = 2'(sel);
        host_addr  = 8'(address);
        host_we    = write;
        host_wdata = data;
        host_state = 1;
        host_accesses++;
    endtask

    initial begin
        int sel;
        int address;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", length));
        void'($urandom(seed));

        // both lanes start from one random image
        for (int n = 0; n < 3 * tamarin_frd_tb_sram::WORDS; n++) begin
            tamarin_frd_tb_sram::image[n] = {$urandom, $urandom};
            tamarin_frd_tb_sram::image[3 * tamarin_frd_tb_sram::WORDS + n] = tamarin_frd_tb_sram::image[n];
        end
        #1.0;
        rst_n = 1'b0;
        #20.0;
        tamarin_frd_tb_sram::loads++;
        -> tamarin_frd_tb_sram::request;
        #20.0;
        rst_n = 1'b1;
        tamarin_frd_tb_sram::judging = 1'b1;

        while (cycles < length) begin
            @(negedge clk);
            cycles++;

            // samples on even cycles, 8 or more apart, channels in order
            smp_valid = 1'b0;
            gap++;
            if (gap >= next_gap && cycles % 2 == 0) begin
                if (channel == 0)
                    frame_ramp = ($urandom_range(0, 2) == 0);
                smp_valid = 1'b1;
                smp_chan  = 7'(channel);
                smp_data  = 24'($urandom);
                smp_ramp  = frame_ramp;
                samples++;
                channel = (channel + 1) % 128;
                if (channel == 0)
                    frames++;
                gap = 0;
                case ($urandom_range(0, 9))
                    0:       next_gap = 2 * $urandom_range(5, 40);
                    1:       next_gap = 10;
                    default: next_gap = 8;
                endcase
            end

            // host accesses, one at a time and held until host_ack, mostly
            // to the channels about to arrive or in flight
            if (host_state == 1 && host_ack[0]) begin
                host_state = 2;
            end else if (host_state == 2) begin
                host_req = 1'b0;
                host_state = ($urandom_range(0, 3) == 0) ? 3 : 0;
            end else if (host_state == 3) begin
                host_state = 0;
            end else if (host_state == 0 && $urandom_range(0, 3) == 0) begin
                sel = $urandom_range(0, 9);
                sel = (sel < 3) ? 0 : (sel < 6) ? 1 : (sel < 9) ? 2 : 3;
                if ($urandom_range(0, 3) == 0)
                    address = $urandom_range(0, 255);
                else
                    address = (channel + $urandom_range(0, 4) + 126) % 128 + 128 * $urandom_range(0, 1);
                if (sel == 3)
                    host_start(3, $urandom_range(0, 3), $urandom_range(0, 1), 48'($urandom & 32'h3FFF));
                else
                    host_start(sel, address, $urandom_range(0, 2) == 0, {$urandom, $urandom});
            end

            // flux reads, one outstanding at a time
            flux_req = 1'b0;
            if (flux_wait > 0) begin
                flux_wait = flux_valid[0] ? 0 : flux_wait + 1;
            end else if ($urandom_range(0, 15) == 0) begin
                flux_req  = 1'b1;
                flux_chan = 7'($urandom);
                flux_wait = 1;
                flux_reads++;
            end

            // Resets at random, and some aimed at a host tone read in
            // progress, which the harness sees inside the unchanged lane
            if ($urandom_range(0, 20000) == 0 || (u_lane0.u_sched.host_tone_read && $urandom_range(0, 30) == 0)) begin
                if (u_lane0.u_sched.host_tone_read)
                    aimed_resets++;
                resets++;
                #1.0;
                rst_n = 1'b0;
                smp_valid = 1'b0;
                flux_req = 1'b0;
                host_req = 1'b0;
                host_state = 0;
                flux_wait = 0;
                repeat ($urandom_range(1, 4)) @(negedge clk);
                #1.0;
                rst_n = 1'b1;
                gap = 0;
                next_gap = 8;
            end
        end

        $display("seed %0d: %0d cycles, %0d samples, %0d frames, %0d host accesses, %0d flux reads, %0d resets (%0d in a host tone read)",
                 seed, cycles, samples, frames, host_accesses, flux_reads, resets, aimed_resets);
        $display("changed copy acted inside in %0d cycles", inner);
        $display("differences: %0d cycles of any output; tone %0d, flux %0d, host %0d; SRAM port collisions %0d",
                 differ_any, differ_tone, differ_flux, differ_host, tamarin_frd_tb_sram::collisions);
        $finish;
    end

endmodule

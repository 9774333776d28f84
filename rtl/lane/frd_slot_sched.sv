// ============================================================================
// frd_slot_sched.sv : sample schedule, SRAM slots, host and flux access
// ============================================================================

module frd_slot_sched (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Samples
    input  logic        smp_valid,
    input  logic [6:0]  smp_chan,
    input  logic        smp_ramp,
    output logic [18:1] age,
    output logic [18:1] age_next,
    output logic [6:0]  chan,
    output logic        ramp,

    // Host port
    input  logic        host_req,
    input  logic        host_we,
    input  logic [1:0]  host_sel,
    input  logic [7:0]  host_addr,
    input  logic [47:0] host_wdata,
    output logic        host_ack,
    output logic [47:0] host_rdata,

    // Flux port
    input  logic        flux_req,
    input  logic [6:0]  flux_chan,
    output logic        flux_valid,

    // Lane registers
    output logic [15:0] ramp_step,
    output logic [7:0]  kf,
    output logic [7:0]  kh,

    // Write-back words
    input  logic [31:0] theta_new,
    input  logic [31:0] df_new,
    input  logic [23:0] flux_new,
    input  logic [47:0] sums_new,
    input  logic [47:0] coef_new,

    // Capture registers
    input  logic [31:0] tone_word,
    input  logic [31:0] track_word,
    input  logic [47:0] coef_word,

    // SRAM ports
    output logic        tone_rd_en,
    output logic [7:0]  tone_rd_addr,
    output logic        tone_wr_en,
    output logic [7:0]  tone_wr_addr,
    output logic [31:0] tone_wr_data,
    output logic        track_rd_en,
    output logic [7:0]  track_rd_addr,
    output logic        track_wr_en,
    output logic [7:0]  track_wr_addr,
    output logic [31:0] track_wr_data,
    output logic        coef_en,
    output logic        coef_we,
    output logic [7:0]  coef_addr,
    output logic [47:0] coef_wr_data
);

    // Slots, in cycles after smp_valid. Reads are even and within the
    // first 8 cycles, writes odd and within cycles 9 to 15. The coefficient
    // macro gives the projection sums first, so that the arctangent can
    // start at cycle 4.
    localparam int READ_WORD  = 2;
    localparam int READ_STATE = 4;
    localparam int WRITE_LOOP = 11;
    localparam int WRITE_SUMS = 13;
    localparam int WRITE_COEF = 15;
    localparam int WRITE_FLUX = 15;

    logic [6:0]  chan_late;
    logic        ramp_late;
    logic        read_next;
    logic        loop_write_next;
    logic        coef_write_next;
    logic        flux_write_next;

    logic        flux_wait;
    logic        flux_issue;
    logic        flux_go;
    logic        flux_capture;
    logic [6:0]  flux_chan_held;

    logic        host_req_held;
    logic        host_we_held;
    logic [1:0]  host_sel_held;
    logic [7:0]  host_addr_held;
    logic [47:0] host_wdata_held;
    logic        host_done;
    logic        host_busy;
    logic        host_wait;
    logic        host_lane_reg;
    logic        host_chan_busy;
    logic        host_slot_free;
    logic        host_issue;
    logic        host_go;
    logic [1:0]  host_read;
    logic [15:0] lane_reg_value;
    logic        host_tone_read;
    logic        host_tone_write;
    logic        host_track_read;
    logic        host_track_write;
    logic        host_coef;
    logic        host_coef_write;
    logic [31:0] host_track_data;

    logic        sample_enable;
    logic        sample_clk;
    logic        late_enable;
    logic        late_clk;
    logic        gate_host;
    logic        host_enable;
    logic        host_clk;

    // ------------------------------------------------------------------------
    // Sample schedule
    // ------------------------------------------------------------------------

    // The lane's clock gate enables are registered from age_next, the value
    // that age takes at the next edge
    assign age_next = {age[17:1], smp_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= '0;
        end else begin
            age <= age_next;
        end
    end

    // ------------------------------------------------------------------------
    // Channel and ramp flag
    // ------------------------------------------------------------------------

    // Every clock gate also opens while the reset is asserted. A reset that
    // never falls still gets a clock edge to run the reset branches in
    // simulation, and test_mode opens every gate for scan.

    // Sample gate. Only the port knows of a sample one cycle ahead, so its
    // enable is smp_valid itself, a top register timed by the input budget.
    assign sample_enable = smp_valid | ~rst_n;

    frd_clkgate u_gate_sample (
        .clk         (clk),
        .enable      (sample_enable),
        .test_enable (test_mode),
        .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        if (smp_valid) begin
            chan <= smp_chan;
            ramp <= smp_ramp;
        end
    end

    // Moved on after 8 cycles for the write slots
    assign late_enable = age[8] | ~rst_n;

    frd_clkgate u_gate_late (
        .clk         (clk),
        .enable      (late_enable),
        .test_enable (test_mode),
        .gclk        (late_clk)
    );

    always_ff @(posedge late_clk) begin
        if (age[8]) begin
            chan_late <= chan;
            ramp_late <= ramp;
        end
    end

    // Data path slots of the next cycle
    assign read_next       = age[READ_WORD-1] || age[READ_STATE-1];
    assign loop_write_next = age[WRITE_LOOP-1];
    assign coef_write_next = age[WRITE_SUMS-1] || age[WRITE_COEF-1];
    assign flux_write_next = age[WRITE_FLUX-1];

    // ------------------------------------------------------------------------
    // Flux reads
    // ------------------------------------------------------------------------

    // A flux read skips the write slot of the flux word, so it never meets
    // a port B write of the same word
    assign flux_issue = flux_wait && !read_next && !flux_write_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flux_wait    <= 1'b0;
            flux_go      <= 1'b0;
            flux_capture <= 1'b0;
            flux_valid   <= 1'b0;
        end else begin
            if (flux_req) begin
                flux_wait <= 1'b1;
            end else if (flux_issue) begin
                flux_wait <= 1'b0;
            end
            flux_go      <= flux_issue;
            flux_capture <= flux_go;
            flux_valid   <= flux_capture;
        end
    end

    always_ff @(posedge clk) begin
        if (flux_req) begin
            flux_chan_held <= flux_chan;
        end
    end

    // ------------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------------

    // The request is registered at the pins, so that the SRAM controls and
    // their hold delay cells are driven from flops and not through the
    // spine. The held copy still shows the request in the cycle after
    // host_ack, so the port stays busy for that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_req_held <= 1'b0;
        end else begin
            host_req_held <= host_req;
        end
    end

    always_ff @(posedge clk) begin
        host_we_held    <= host_we;
        host_sel_held   <= host_sel;
        host_addr_held  <= host_addr;
        host_wdata_held <= host_wdata;
    end

    // Every access to a channel waits while that channel is in flight,
    // from its arrival to its last write
    assign host_lane_reg = host_sel_held == 2'd3;

    assign host_chan_busy = (smp_valid && smp_chan == host_addr_held[6:0])
                         || (|age[8:1] && chan == host_addr_held[6:0])
                         || (|age[WRITE_FLUX-1:9] && chan_late == host_addr_held[6:0]);

    always_comb begin
        case (host_sel_held)
            2'd0:    host_slot_free = host_we_held ? !loop_write_next : !read_next;
            2'd1:    host_slot_free = !flux_issue && (host_we_held ? !loop_write_next && !flux_write_next : !read_next);
            default: host_slot_free = !read_next && !coef_write_next;
        endcase
    end

    assign host_issue = host_wait && !host_lane_reg && host_slot_free && !host_chan_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_busy        <= 1'b0;
            host_wait        <= 1'b0;
            host_go          <= 1'b0;
            host_tone_read   <= 1'b0;
            host_tone_write  <= 1'b0;
            host_track_read  <= 1'b0;
            host_track_write <= 1'b0;
            host_coef        <= 1'b0;
            host_coef_write  <= 1'b0;
            host_read        <= '0;
            host_ack         <= 1'b0;
            host_done        <= 1'b0;
        end else begin
            if (!host_busy && host_req_held) begin
                host_busy <= 1'b1;
                host_wait <= 1'b1;
            end else begin
                if (host_done) begin
                    host_busy <= 1'b0;
                end
                if (host_issue || (host_wait && host_lane_reg)) begin
                    host_wait <= 1'b0;
                end
            end
            host_go   <= host_issue;
            host_read <= {host_read[0], host_go && !host_we_held};
            host_ack  <= (host_go && host_we_held) || host_read[1] || (host_wait && host_lane_reg);
            host_done <= host_ack;

            // SRAM strobes, decoded ahead of the access so that the SRAM
            // input selects come straight from flops
            host_tone_read   <= host_issue && host_sel_held == 2'd0 && !host_we_held;
            host_tone_write  <= host_issue && host_sel_held == 2'd0 && host_we_held;
            host_track_read  <= host_issue && host_sel_held == 2'd1 && !host_we_held;
            host_track_write <= host_issue && host_sel_held == 2'd1 && host_we_held;
            host_coef        <= host_issue && host_sel_held == 2'd2;
            host_coef_write  <= host_issue && host_sel_held == 2'd2 && host_we_held;
        end
    end

    // ------------------------------------------------------------------------
    // Lane registers and read data
    // ------------------------------------------------------------------------

    // Host gate, open for a lane register access (host_wait with
    // host_lane_reg) and for read data (host_read[1]). host_wait is set only
    // from host_req_held, so the decode one cycle ahead takes either of
    // them, with host_sel ahead of its holding register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_host <= 1'b0;
        end else begin
            gate_host <= host_read[0] || ((host_wait || host_req_held) && host_sel == 2'd3);
        end
    end

    assign host_enable = gate_host | ~rst_n;

    frd_clkgate u_gate_host (
        .clk         (clk),
        .enable      (host_enable),
        .test_enable (test_mode),
        .gclk        (host_clk)
    );

    always_ff @(posedge host_clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp_step <= '0;
            kf        <= '0;
            kh        <= '0;
        end else begin
            if (host_wait && host_lane_reg && host_we_held) begin
                if (host_addr_held == 8'd0) begin
                    ramp_step <= host_wdata_held[15:0];
                end
                if (host_addr_held == 8'd1) begin
                    kf <= host_wdata_held[15:8];
                    kh <= host_wdata_held[7:0];
                end
            end
        end
    end

    // Read data
    always_comb begin
        case (host_addr_held)
            8'd0:    lane_reg_value = ramp_step;
            8'd1:    lane_reg_value = {kf, kh};
            default: lane_reg_value = '0;
        endcase
    end

    always_ff @(posedge host_clk) begin
        if (host_wait && host_lane_reg) begin
            host_rdata <= {32'd0, lane_reg_value};
        end else if (host_read[1]) begin
            case (host_sel_held)
                2'd0:    host_rdata <= {16'd0, tone_word};
                2'd1:    host_rdata <= {16'd0, track_word};
                default: host_rdata <= coef_word;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------------

    // Tone phase and base frequency
    assign tone_rd_en   = age[READ_WORD] || age[READ_STATE] || host_tone_read;
    assign tone_rd_addr = host_tone_read ? host_addr_held : {age[READ_STATE], chan};
    assign tone_wr_en   = age[WRITE_LOOP] || host_tone_write;
    assign tone_wr_addr = host_tone_write ? host_addr_held : {1'b0, chan_late};
    assign tone_wr_data = host_tone_write ? host_wdata_held[31:0] : theta_new;

    // Frequency offset and flux word, read only in ramp frames
    assign host_track_data = host_addr_held[7] ? {8'd0, host_wdata_held[23:0]} : host_wdata_held[31:0];

    assign track_rd_en   = age[READ_WORD] || (age[READ_STATE] && ramp) || flux_go || host_track_read;
    assign track_rd_addr = flux_go ? {1'b1, flux_chan_held} : (host_track_read ? host_addr_held : {age[READ_STATE], chan});
    assign track_wr_en   = age[WRITE_LOOP] || (age[WRITE_FLUX] && ramp_late) || host_track_write;
    assign track_wr_addr = host_track_write ? host_addr_held : {age[WRITE_FLUX], chan_late};
    assign track_wr_data = host_track_write ? host_track_data : (age[WRITE_FLUX] ? {8'd0, flux_new} : df_new);

    // Projection sums, read first, and coefficients
    assign coef_en      = age[READ_WORD] || age[READ_STATE] || age[WRITE_SUMS] || age[WRITE_COEF] || host_coef;
    assign coef_we      = age[WRITE_SUMS] || age[WRITE_COEF] || host_coef_write;
    assign coef_addr    = host_coef ? host_addr_held
                        : (age[READ_WORD] || age[READ_STATE]) ? {age[READ_WORD], chan}
                        : {age[WRITE_SUMS], chan_late};
    assign coef_wr_data = host_coef ? host_wdata_held : (age[WRITE_SUMS] ? sums_new : coef_new);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(smp_valid && |age[7:1]))
                else $error("frd_lane: sample less than 8 cycles after the last");
            assert (!(smp_valid && (age[9] || age[11] || age[13] || age[15])))
                else $error("frd_lane: sample an odd number of cycles after the last");
            assert (!(host_go && ((|age[8:1] && chan == host_addr_held[6:0])
                               || (|age[15:9] && chan_late == host_addr_held[6:0]))))
                else $error("frd_lane: host access to channel %0d in flight", host_addr_held[6:0]);
            assert (!(flux_req && (flux_wait || flux_go || flux_capture)))
                else $error("frd_lane: flux request while one is outstanding");
            assert (!(host_busy && !host_req_held))
                else $error("frd_lane: host request dropped before host_ack");
        end
    end

endmodule

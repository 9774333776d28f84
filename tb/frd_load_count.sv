// ============================================================================
// frd_load_count.sv : register loads of release 1.2 on the bench
// ============================================================================

// Each row names a register group, its width and its load enable as
// release 1.2's RTL writes it, with the release 1.2 gate enable ANDed in
// where the group was already gated then. The enables reach into the
// design only through names that the gated RTL keeps, mostly module ports.
// frd_gate_check.sv reads the same enable wires.

`define LOAD(signal, register, width, expression) \
    logic signal; \
    assign signal = (expression); \
    frd_load_row #( \
        .REGISTER (register), \
        .BITS     (width), \
        .CLOCK    ("core"), \
        .ENABLE   (`"expression`") \
    ) u_``signal ( \
        .clk     (clk), \
        .live    (rst_n), \
        .enable  (signal), \
        .cycles  (cycles), \
        .samples (samples) \
    );

`define LOAD_RX(signal, register, width, expression) \
    logic signal; \
    assign signal = (expression); \
    frd_load_row #( \
        .REGISTER (register), \
        .BITS     (width), \
        .CLOCK    ("rx_clk"), \
        .ENABLE   (`"expression`") \
    ) u_``signal ( \
        .clk     (rx_clk), \
        .live    (rx_rst_n), \
        .enable  (signal), \
        .cycles  (rx_cycles), \
        .samples (samples) \
    );

// ============================================================================
// One row
// ============================================================================

module frd_load_row #(
    parameter string REGISTER = "",
    parameter int    BITS     = 0,
    parameter string CLOCK    = "core",
    parameter string ENABLE   = ""
) (
    input logic    clk,
    input logic    live,
    input logic    enable,
    input longint  cycles,
    input longint  samples
);

    longint loads = 0;

    always @(posedge clk) begin
        if (live && enable)
            loads++;
    end

    final begin
        $display("LOAD|%m|%s|%0d|%s|%0d|%0d|%0d|%s", REGISTER, BITS, CLOCK, loads, cycles, samples, ENABLE);
    end

endmodule

// ============================================================================
// Lane
// ============================================================================

module frd_lane_load_count (
    input logic clk,
    input logic rst_n,
    input logic smp_valid
);

    longint cycles  = 0;
    longint samples = 0;
    logic   atan_gate;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles++;
            if (smp_valid)
                samples++;
        end
    end

    // Release 1.2 gate of the arctangent unit (stage is {back_step, front_step})
    assign atan_gate = (u_atan.load && u_atan.ramp) || |u_atan.u_vector.front_step || |u_atan.u_vector.back_step;

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    `LOAD(capture_words,     "tone_word track_word coef_word",                        112, 1'b1)

    // ------------------------------------------------------------------------
    // Schedule, host and flux ports
    // ------------------------------------------------------------------------

    `LOAD(sched_age,         "u_sched.age",                                            18, 1'b1)
    `LOAD(sched_chan,        "u_sched.chan u_sched.ramp",                               8, u_sched.smp_valid)
    `LOAD(sched_chan_late,   "u_sched.chan_late u_sched.ramp_late",                     8, u_sched.age[8])
    `LOAD(sched_flux_wait,   "u_sched.flux_wait",                                       1, u_sched.flux_req || u_sched.flux_issue)
    `LOAD(sched_flux_pipe,   "u_sched.flux_go u_sched.flux_capture u_sched.flux_valid", 3, 1'b1)
    `LOAD(sched_flux_chan,   "u_sched.flux_chan_held",                                  7, u_sched.flux_req)
    `LOAD(sched_host_held,   "u_sched.host_req_held host_we_held host_sel_held host_addr_held host_wdata_held", 60, 1'b1)
    `LOAD(sched_host_busy,   "u_sched.host_busy",                                       1, (!u_sched.host_busy && u_sched.host_req_held) || u_sched.host_done)
    `LOAD(sched_host_wait,   "u_sched.host_wait",                                       1, (!u_sched.host_busy && u_sched.host_req_held) || u_sched.host_issue || (u_sched.host_wait && u_sched.host_lane_reg))
    `LOAD(sched_host_pipe,   "u_sched.host_go host_read host_ack host_done host_*_read host_*_write host_coef*", 11, 1'b1)
    `LOAD(sched_ramp_step,   "u_sched.ramp_step",                                      16, u_sched.host_wait && u_sched.host_lane_reg && u_sched.host_we_held && u_sched.host_addr_held == 8'd0)
    `LOAD(sched_gains,       "u_sched.kf u_sched.kh",                                  16, u_sched.host_wait && u_sched.host_lane_reg && u_sched.host_we_held && u_sched.host_addr_held == 8'd1)
    `LOAD(sched_host_rdata,  "u_sched.host_rdata",                                     48, (u_sched.host_wait && u_sched.host_lane_reg) || u_sched.host_read[1])

    // ------------------------------------------------------------------------
    // Ramp phase and mixer
    // ------------------------------------------------------------------------

    `LOAD(ramp_rho,          "u_ramp.rho",                                             16, u_ramp.advance)
    `LOAD(ramp_table,        "u_ramp.ramp_cos u_ramp.ramp_sin",                        32, u_ramp.load)
    `LOAD(mixer_sample,      "u_mixer.sample_i u_mixer.sample_q",                      24, u_mixer.sample_load)
    `LOAD(mixer_scaled,      "u_mixer.scaled",                                         17, 1'b1)

    // ------------------------------------------------------------------------
    // Tracking filter
    // ------------------------------------------------------------------------

    `LOAD(track_word_hold,   "u_track.word_hold",                                      32, u_track.word_valid || u_track.state_valid)
    `LOAD(track_df_hold,     "u_track.df_hold",                                        32, u_track.word_valid)
    `LOAD(track_phase_sum,   "u_track.phase_sum",                                      32, u_track.sum_load)
    `LOAD(track_phase_start, "u_track.phase_start u_track.correction",                 56, u_track.error_load)
    `LOAD(track_partials,    "u_track.cos_low cos_high sin_low sin_high",             100, u_track.state_valid)
    `LOAD(track_harmonic,    "u_track.harmonic",                                       17, 1'b1)
    `LOAD(track_result,      "u_track.theta_new u_track.df_new",                       64, u_track.result_load)

    // ------------------------------------------------------------------------
    // Tone rotation
    // ------------------------------------------------------------------------

    `LOAD(rotate_front,      "u_tone.u_rotate.front_x front_y",                        34, u_tone.u_rotate.start || |u_tone.u_rotate.front_step[2:0])
    `LOAD(rotate_front_residual, "u_tone.u_rotate.front_residual",                     16, u_tone.u_rotate.start || |u_tone.u_rotate.front_step[2:0])
    `LOAD(rotate_back,       "u_tone.u_rotate.x y",                                    34, u_tone.u_rotate.front_step[3] || |u_tone.u_rotate.back_step)
    `LOAD(rotate_back_residual, "u_tone.u_rotate.back_residual",                       16, u_tone.u_rotate.front_step[3] || |u_tone.u_rotate.back_step)

    // ------------------------------------------------------------------------
    // Projection (8-bit digit)
    // ------------------------------------------------------------------------

    `LOAD(project_coef_hold, "u_project.coef_hold",                                    48, u_project.coef_valid)
    `LOAD(project_sums,      "u_project.sum_c u_project.sum_s u_project.restart",      49, u_project.sums_valid)
    `LOAD(project_multiplicand, "u_project.multiplicand",                              16, u_project.prime || u_project.step[3] || u_project.step[4])
    `LOAD(project_multiplier, "u_project.multiplier",                                   9, u_project.prime || |u_project.step[3:0])
    `LOAD(project_product,   "u_project.g_byte.product",                               25, 1'b1)
    `LOAD(project_low,       "u_project.g_byte.low",                                   25, u_project.step[1] || u_project.step[3])
    `LOAD(project_pc,        "u_project.g_byte.pc",                                    16, u_project.step[2])
    `LOAD(project_sum_c_new, "u_project.sums_new[47:24]",                              24, u_project.step[2])
    `LOAD(project_sum_s_new, "u_project.sums_new[23:0]",                               24, u_project.step[4])
    `LOAD(project_a1_new,    "u_project.coef_new[47:16]",                              32, u_project.step[5])
    `LOAD(project_b1_new,    "u_project.coef_new[15:0]",                               16, u_project.step[6])

    // ------------------------------------------------------------------------
    // Arctangent and unwrap, behind the release 1.2 gate
    // ------------------------------------------------------------------------

    `LOAD(atan_stage,        "u_atan.stage",                                           10, 1'b1)
    `LOAD(atan_front,        "u_atan.u_vector.front_x front_y front_z",                68, (u_atan.load || |u_atan.u_vector.front_step[3:0]) && atan_gate)
    `LOAD(atan_back,         "u_atan.u_vector.back_x back_y back_z",                   68, (u_atan.u_vector.front_step[4] || |u_atan.u_vector.back_step[3:0]) && atan_gate)
    `LOAD(atan_capture,      "u_atan.phase wraps wraps_up wraps_down",                 40, u_atan.u_vector.front_step[1] && atan_gate)
    `LOAD(atan_flux,         "u_atan.flux_new",                                        24, u_atan.u_vector.back_step[4] && atan_gate)

    final begin
        $display("LOADS|%m|%0d|%0d", cycles, samples);
    end

endmodule

// ============================================================================
// Top, core and RX clocks
// ============================================================================

module frd_top_load_count (
    input logic       clk,
    input logic       rst_n,
    input logic       rx_clk,
    input logic       rx_rst_n,
    input logic [3:0] smp_valid
);

    longint cycles    = 0;
    longint rx_cycles = 0;
    longint samples   = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles++;
            if (|smp_valid)
                samples++;
        end
    end

    always @(posedge rx_clk) begin
        if (rx_rst_n)
            rx_cycles++;
    end

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    `LOAD(tx_launch,         "u_tx_div.launch_q",                                       1, 1'b1)
    `LOAD(tx_clock,          "u_tx_div.txclk_q",                                        1, !u_tx_div.slot)
    `LOAD(core_reset,        "u_rst_core.u_sync.stage1 q",                              2, 1'b1)

    // ------------------------------------------------------------------------
    // RX FIFO read side
    // ------------------------------------------------------------------------

    `LOAD(fifo_read_sync,    "u_rx_fifo.rd_live_q u_sync_wr u_sync_tail wr_seen_*_q",  33, 1'b1)
    `LOAD(fifo_read_pointer, "u_rx_fifo.rd_bin_q u_rx_fifo.rd_gray_q",                 10, u_rx_fifo.rd_pop)

    // ------------------------------------------------------------------------
    // Dealer
    // ------------------------------------------------------------------------

    `LOAD(dealer_drop,       "u_dealer.u_sync_drop drop_seen_q",                        3, 1'b1)
    `LOAD(dealer_running,    "u_dealer.running_q",                                      1, u_dealer.flush || (u_dealer.dropped && u_dealer.running_q) || (u_dealer.slot && (u_dealer.deal || u_dealer.abandon)))
    `LOAD(dealer_channel,    "u_dealer.channel_q",                                      9, u_dealer.flush || (!u_dealer.dropped && u_dealer.slot && u_dealer.deal))
    `LOAD(dealer_half,       "u_dealer.half_q",                                         1, u_dealer.flush || (!u_dealer.dropped && u_dealer.slot && u_dealer.take))
    `LOAD(dealer_chain,      "u_dealer.chain_q",                                        1, u_dealer.flush || (!u_dealer.dropped && u_dealer.slot))
    `LOAD(dealer_rest,       "u_dealer.rest_q",                                         2, u_dealer.flush || (u_dealer.dropped && u_dealer.running_q) || (!u_dealer.dropped && u_dealer.slot && (u_dealer.abandon || (!u_dealer.running_q && u_dealer.rest_q != 2'd0))))
    `LOAD(dealer_frame,      "u_dealer.frame_ramp_q tail_frame_q tail_mark_q",          3, !u_dealer.flush && !u_dealer.dropped && u_dealer.slot && u_dealer.deal && u_dealer.first)
    `LOAD(dealer_strobes,    "u_dealer.valid_q ramp_start_q marker_q",                  6, 1'b1)
    `LOAD(dealer_bus,        "u_dealer.smp_chan smp_data smp_ramp smp_first",          33, u_dealer.deal)

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    `LOAD(merge_write,       "u_merge.first_q u_merge.write_q",                        21, |u_merge.dealt)
    `LOAD(merge_read,        "u_merge.read_q",                                          5, |u_merge.tone_valid)
    `LOAD(merge_held,        "u_merge.held_valid_q held_first_q held_data_q",          26, 1'b1)

    // ------------------------------------------------------------------------
    // Flux framer
    // ------------------------------------------------------------------------

    `LOAD(framer_count,      "u_framer.ramp_count_q",                                  15, u_framer.ramp_start)
    `LOAD(framer_pending,    "u_framer.pending_q",                                      1, u_framer.ramp_start || u_framer.due)
    `LOAD(framer_delay,      "u_framer.delay_q",                                        7, u_framer.ramp_start || (!u_framer.due && u_framer.pending_q && u_framer.delay_q != 7'd0))
    `LOAD(framer_state,      "u_framer.active_q stop_q overrun_q",                      3, u_framer.start || u_framer.finish || (u_framer.ramp_start && u_framer.active_q))
    `LOAD(framer_shift,      "u_framer.shift_q",                                       32, u_framer.start || u_framer.finish || (u_framer.slot && u_framer.active_q))
    `LOAD(framer_slots,      "u_framer.slots_q",                                        4, u_framer.start || (!u_framer.finish && u_framer.slot && u_framer.active_q))
    `LOAD(framer_word,       "u_framer.word_q",                                        10, u_framer.start || u_framer.load_word)
    `LOAD(framer_request,    "u_framer.req_q started_q cut_q",                          6, 1'b1)
    `LOAD(framer_chan,       "u_framer.chan_q",                                         7, u_framer.request)
    `LOAD(framer_next_word,  "u_framer.next_word_q",                                   24, |u_framer.flux_valid)
    `LOAD(framer_next_ready, "u_framer.next_ready_q",                                   1, |u_framer.flux_valid || u_framer.load_word)

    // ------------------------------------------------------------------------
    // SPI core side and register file
    // ------------------------------------------------------------------------

    `LOAD(spi_request,       "u_spi.u_sync_request request_seen_q",                     6, 1'b1)
    `LOAD(spi_rdata,         "u_spi.rdata_q u_spi.ack_toggle_q",                       17, u_spi.read_event)
    `LOAD(regs_ctrl,         "u_regs.ctrl_q",                                           6, u_regs.write_ctrl || u_regs.arm_clear)
    `LOAD(regs_rx_hold,      "u_regs.rx_hold_q",                                        1, u_regs.write_ctrl)
    `LOAD(regs_host_addr,    "u_regs.host_addr_q",                                     12, u_regs.write_host[0])
    `LOAD(regs_wdata0,       "u_regs.wdata0_q",                                        16, u_regs.write_host[1])
    `LOAD(regs_wdata1,       "u_regs.wdata1_q",                                        16, u_regs.write_host[2])
    `LOAD(regs_wdata2,       "u_regs.wdata2_q",                                        16, u_regs.write_host[3])
    `LOAD(regs_sticky,       "u_regs.overflow_q u_regs.overrun_q",                      2, 1'b1)
    `LOAD(regs_records,      "u_regs.records_q",                                       15, u_regs.record_started)

    // ------------------------------------------------------------------------
    // Host sequencer and plan control
    // ------------------------------------------------------------------------

    `LOAD(host_busy,         "u_host.busy_q",                                           1, (u_host.go && !u_host.busy_q) || u_host.done)
    `LOAD(host_access,       "u_host.lane_q u_host.we_q",                               3, u_host.go && !u_host.busy_q)
    `LOAD(host_rdata,        "u_host.rdata_q",                                         48, u_host.capture)
    `LOAD(plan_sync,         "u_plan.u_sync_status open_q clear_q",                     8, 1'b1)
    `LOAD(plan_active,       "u_plan.active_q",                                         1, u_plan.direct || u_plan.drained)
    `LOAD(plan_drain,        "u_plan.drain_q",                                          1, u_plan.drained || (u_plan.marker && u_plan.ctrl_arm))
    `LOAD(plan_markers,      "u_plan.markers_q",                                        8, u_plan.marker_clear || (u_plan.marker && !u_plan.ctrl_arm && u_plan.markers_q != 8'hFF))

    // ------------------------------------------------------------------------
    // TX launch registers, clocked by tx_clk_launch
    // ------------------------------------------------------------------------

    `LOAD(tx_out,            "u_tx_out.tone_q frame_q flux_q",                         27, u_tx_div.slot)

    // ------------------------------------------------------------------------
    // RX FIFO write side, counted on rx_clk
    // ------------------------------------------------------------------------

    `LOAD_RX(fifo_entries,   "u_rx_fifo.g_entry[*].word_q (one entry)",               864, u_rx_fifo.wr_en)
    `LOAD_RX(fifo_write_pointer, "u_rx_fifo.wr_bin_q u_rx_fifo.wr_gray_q",             10, u_rx_fifo.wr_en)

    final begin
        $display("LOADS|%m|%0d|%0d", cycles, samples);
        $display("LOADS_RX|%m|%0d|%0d", rx_cycles, samples);
    end

endmodule

`undef LOAD
`undef LOAD_RX

bind frd_lane frd_lane_load_count u_load_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid)
);

bind tamarin_frd frd_top_load_count u_load_count (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rx_clk    (rx_clk_mux),
    .rx_rst_n  (rx_rst_n),
    .smp_valid (smp_valid)
);

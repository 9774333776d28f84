// ============================================================================
// frd_gate_check.sv : clock gates open on every release 1.2 load
// ============================================================================

// Each gate row lists the registers that its gclk clocks in the gated RTL
// and their release 1.2 load enables, as the enable wires of
// frd_load_count.sv. At every rising clk edge at which one of those enables
// is true, enable or test_enable of the gate must be true. Where the
// registers have an asynchronous reset, the gate must also be open at every
// edge in reset, so that the reset branch runs on a reset net that never
// falls. Load terms are judged only once their domain has been through a
// reset, because power-up values mean nothing before it.

// ============================================================================
// One gate
// ============================================================================

module frd_gate_row #(
    parameter string GATE      = "",
    parameter string REGISTERS = "",
    parameter int    TERMS     = 1
) (
    input logic             clk,
    input logic             rst_n,
    input logic             open,
    input logic             reset,
    input logic [TERMS-1:0] load
);

    longint load_checks  = 0;
    longint reset_checks = 0;
    longint misses       = 0;
    logic   armed        = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            armed <= 1'b1;

        if (armed && rst_n && |load) begin
            load_checks++;
            if (!open) begin
                misses++;
                if (misses <= 5)
                    $display("GATE MISS %0t ps %m: %s closed with release 1.2 load terms %b", $time, GATE, load);
            end
        end

        if (reset) begin
            reset_checks++;
            if (!open) begin
                misses++;
                if (misses <= 5)
                    $display("GATE MISS %0t ps %m: %s closed in reset", $time, GATE);
            end
        end
    end

    final begin
        $display("GATE|%m|%s|%0d|%0d|%0d|%s", GATE, load_checks, reset_checks, misses, REGISTERS);
    end

endmodule

// Gates that clock no register group of their own
module frd_gate_exempt #(
    parameter string GATE   = "",
    parameter string REASON = ""
);

    final begin
        $display("GATE_EXEMPT|%m|%s|%s", GATE, REASON);
    end

endmodule

// Every gate instance of the simulated design, for the inventory
module frd_gate_seen;

    final begin
        $display("GATE_INSTANCE|%m");
    end

endmodule

// ============================================================================
// Lane gates
// ============================================================================

module frd_lane_gate_check (
    input logic clk,
    input logic rst_n
);

    // Schedule
    frd_gate_row #(
        .GATE      ("u_sched.u_gate_sample"),
        .REGISTERS ("u_sched.chan u_sched.ramp"),
        .TERMS     (1)
    ) u_sched_sample_gate (
        .clk   (u_sched.u_gate_sample.clk),
        .rst_n (rst_n),
        .open  (u_sched.u_gate_sample.enable || u_sched.u_gate_sample.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.sched_chan})
    );

    frd_gate_row #(
        .GATE      ("u_sched.u_gate_late"),
        .REGISTERS ("u_sched.chan_late u_sched.ramp_late"),
        .TERMS     (1)
    ) u_sched_late_gate (
        .clk   (u_sched.u_gate_late.clk),
        .rst_n (rst_n),
        .open  (u_sched.u_gate_late.enable || u_sched.u_gate_late.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.sched_chan_late})
    );

    frd_gate_row #(
        .GATE      ("u_sched.u_gate_host"),
        .REGISTERS ("u_sched.ramp_step kf kh host_rdata"),
        .TERMS     (3)
    ) u_sched_host_gate (
        .clk   (u_sched.u_gate_host.clk),
        .rst_n (rst_n),
        .open  (u_sched.u_gate_host.enable || u_sched.u_gate_host.test_enable),
        .reset (!u_sched.rst_n),
        .load  ({u_load_count.sched_ramp_step,
             u_load_count.sched_gains,
             u_load_count.sched_host_rdata})
    );

    // Ramp phase and mixer
    frd_gate_row #(
        .GATE      ("u_ramp.u_gate_frame"),
        .REGISTERS ("u_ramp.rho"),
        .TERMS     (1)
    ) u_ramp_frame_gate (
        .clk   (u_ramp.u_gate_frame.clk),
        .rst_n (rst_n),
        .open  (u_ramp.u_gate_frame.enable || u_ramp.u_gate_frame.test_enable),
        .reset (!u_ramp.rst_n),
        .load  ({u_load_count.ramp_rho})
    );

    frd_gate_row #(
        .GATE      ("u_ramp.u_gate_table"),
        .REGISTERS ("u_ramp.ramp_cos u_ramp.ramp_sin"),
        .TERMS     (1)
    ) u_ramp_table_gate (
        .clk   (u_ramp.u_gate_table.clk),
        .rst_n (rst_n),
        .open  (u_ramp.u_gate_table.enable || u_ramp.u_gate_table.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.ramp_table})
    );

    frd_gate_row #(
        .GATE      ("u_mixer.u_gate_sample"),
        .REGISTERS ("u_mixer.sample_i u_mixer.sample_q"),
        .TERMS     (1)
    ) u_mixer_sample_gate (
        .clk   (u_mixer.u_gate_sample.clk),
        .rst_n (rst_n),
        .open  (u_mixer.u_gate_sample.enable || u_mixer.u_gate_sample.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.mixer_sample})
    );

    // Tracking filter
    frd_gate_row #(
        .GATE      ("u_track.u_gate_state"),
        .REGISTERS ("u_track.cos_low cos_high sin_high"),
        .TERMS     (1)
    ) u_track_state_gate (
        .clk   (u_track.u_gate_state.clk),
        .rst_n (rst_n),
        .open  (u_track.u_gate_state.enable || u_track.u_gate_state.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.track_partials})
    );

    // Tone rotation
    frd_gate_row #(
        .GATE      ("u_tone.u_rotate.u_gate_front"),
        .REGISTERS ("u_tone.u_rotate.front_x front_y"),
        .TERMS     (1)
    ) u_rotate_front_gate (
        .clk   (u_tone.u_rotate.u_gate_front.clk),
        .rst_n (rst_n),
        .open  (u_tone.u_rotate.u_gate_front.enable || u_tone.u_rotate.u_gate_front.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.rotate_front})
    );

    frd_gate_row #(
        .GATE      ("u_tone.u_rotate.u_gate_back"),
        .REGISTERS ("u_tone.u_rotate.x y"),
        .TERMS     (1)
    ) u_rotate_back_gate (
        .clk   (u_tone.u_rotate.u_gate_back.clk),
        .rst_n (rst_n),
        .open  (u_tone.u_rotate.u_gate_back.enable || u_tone.u_rotate.u_gate_back.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.rotate_back})
    );

    // Projection
    frd_gate_row #(
        .GATE      ("u_project.u_gate_coef"),
        .REGISTERS ("u_project.coef_hold"),
        .TERMS     (1)
    ) u_project_coef_gate (
        .clk   (u_project.u_gate_coef.clk),
        .rst_n (rst_n),
        .open  (u_project.u_gate_coef.enable || u_project.u_gate_coef.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.project_coef_hold})
    );

    frd_gate_row #(
        .GATE      ("u_project.u_gate_sums"),
        .REGISTERS ("u_project.sum_c sum_s restart"),
        .TERMS     (1)
    ) u_project_sums_gate (
        .clk   (u_project.u_gate_sums.clk),
        .rst_n (rst_n),
        .open  (u_project.u_gate_sums.enable || u_project.u_gate_sums.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.project_sums})
    );

    frd_gate_row #(
        .GATE      ("u_project.g_byte.u_gate_multiplicand"),
        .REGISTERS ("u_project.multiplicand"),
        .TERMS     (1)
    ) u_project_multiplicand_gate (
        .clk   (u_project.g_byte.u_gate_multiplicand.clk),
        .rst_n (rst_n),
        .open  (u_project.g_byte.u_gate_multiplicand.enable || u_project.g_byte.u_gate_multiplicand.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.project_multiplicand})
    );

    frd_gate_row #(
        .GATE      ("u_project.g_byte.u_gate_low"),
        .REGISTERS ("u_project.g_byte.low"),
        .TERMS     (1)
    ) u_project_low_gate (
        .clk   (u_project.g_byte.u_gate_low.clk),
        .rst_n (rst_n),
        .open  (u_project.g_byte.u_gate_low.enable || u_project.g_byte.u_gate_low.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.project_low})
    );

    frd_gate_row #(
        .GATE      ("u_project.u_gate_sums_new"),
        .REGISTERS ("u_project.g_byte.pc sums_new"),
        .TERMS     (3)
    ) u_project_sums_new_gate (
        .clk   (u_project.u_gate_sums_new.clk),
        .rst_n (rst_n),
        .open  (u_project.u_gate_sums_new.enable || u_project.u_gate_sums_new.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.project_pc,
             u_load_count.project_sum_c_new,
             u_load_count.project_sum_s_new})
    );

    frd_gate_row #(
        .GATE      ("u_project.u_gate_coef_new"),
        .REGISTERS ("u_project.coef_new"),
        .TERMS     (2)
    ) u_project_coef_new_gate (
        .clk   (u_project.u_gate_coef_new.clk),
        .rst_n (rst_n),
        .open  (u_project.u_gate_coef_new.enable || u_project.u_gate_coef_new.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.project_a1_new,
             u_load_count.project_b1_new})
    );

    // Arctangent unit
    frd_gate_row #(
        .GATE      ("u_atan.u_gate"),
        .REGISTERS ("u_atan.u_vector.front_x front_y front_z back_x back_y back_z u_atan.phase wraps wraps_up wraps_down flux_new"),
        .TERMS     (4)
    ) u_atan_gate (
        .clk   (u_atan.u_gate.clk),
        .rst_n (rst_n),
        .open  (u_atan.u_gate.enable || u_atan.u_gate.test_enable),
        .reset (1'b0),
        .load  ({u_load_count.atan_front,
                 u_load_count.atan_back,
                 u_load_count.atan_capture,
                 u_load_count.atan_flux})
    );

endmodule

// ============================================================================
// Top gates
// ============================================================================

module frd_top_gate_check (
    input logic clk,
    input logic rst_n,
    input logic datapath_rst_n,
    input logic rx_clk,
    input logic rx_rst_n
);

    // Host access registers
    frd_gate_row #(
        .GATE      ("u_regs.g_host_gate[0].u_gate"),
        .REGISTERS ("u_regs.host_addr_q"),
        .TERMS     (1)
    ) u_regs_host_addr_gate (
        .clk   (u_regs.g_host_gate[0].u_gate.clk),
        .rst_n (rst_n),
        .open  (u_regs.g_host_gate[0].u_gate.enable || u_regs.g_host_gate[0].u_gate.test_enable),
        .reset (!u_regs.rst_n),
        .load  (u_load_count.regs_host_addr)
    );

    frd_gate_row #(
        .GATE      ("u_regs.g_host_gate[1].u_gate"),
        .REGISTERS ("u_regs.wdata0_q"),
        .TERMS     (1)
    ) u_regs_wdata0_gate (
        .clk   (u_regs.g_host_gate[1].u_gate.clk),
        .rst_n (rst_n),
        .open  (u_regs.g_host_gate[1].u_gate.enable || u_regs.g_host_gate[1].u_gate.test_enable),
        .reset (!u_regs.rst_n),
        .load  (u_load_count.regs_wdata0)
    );

    frd_gate_row #(
        .GATE      ("u_regs.g_host_gate[2].u_gate"),
        .REGISTERS ("u_regs.wdata1_q"),
        .TERMS     (1)
    ) u_regs_wdata1_gate (
        .clk   (u_regs.g_host_gate[2].u_gate.clk),
        .rst_n (rst_n),
        .open  (u_regs.g_host_gate[2].u_gate.enable || u_regs.g_host_gate[2].u_gate.test_enable),
        .reset (!u_regs.rst_n),
        .load  (u_load_count.regs_wdata1)
    );

    frd_gate_row #(
        .GATE      ("u_regs.g_host_gate[3].u_gate"),
        .REGISTERS ("u_regs.wdata2_q"),
        .TERMS     (1)
    ) u_regs_wdata2_gate (
        .clk   (u_regs.g_host_gate[3].u_gate.clk),
        .rst_n (rst_n),
        .open  (u_regs.g_host_gate[3].u_gate.enable || u_regs.g_host_gate[3].u_gate.test_enable),
        .reset (!u_regs.rst_n),
        .load  (u_load_count.regs_wdata2)
    );

    // Host read data
    frd_gate_row #(
        .GATE      ("u_host.u_gate_rdata"),
        .REGISTERS ("u_host.rdata_q"),
        .TERMS     (1)
    ) u_host_rdata_gate (
        .clk   (u_host.u_gate_rdata.clk),
        .rst_n (rst_n),
        .open  (u_host.u_gate_rdata.enable || u_host.u_gate_rdata.test_enable),
        .reset (!u_host.rst_n),
        .load  (u_load_count.host_rdata)
    );

    // Sample bus
    frd_gate_row #(
        .GATE      ("u_dealer.u_gate_bus"),
        .REGISTERS ("u_dealer.smp_chan smp_data smp_ramp smp_first"),
        .TERMS     (1)
    ) u_dealer_bus_gate (
        .clk   (u_dealer.u_gate_bus.clk),
        .rst_n (datapath_rst_n),
        .open  (u_dealer.u_gate_bus.enable || u_dealer.u_gate_bus.test_enable),
        .reset (!u_dealer.rst_n),
        .load  (u_load_count.dealer_bus)
    );

    // Merge, flux framer, plan control and counters
    frd_gate_row #(
        .GATE      ("u_merge.u_gate_flag"),
        .REGISTERS ("u_merge.first_q u_merge.write_q"),
        .TERMS     (1)
    ) u_merge_flag_gate (
        .clk   (u_merge.u_gate_flag.clk),
        .rst_n (datapath_rst_n),
        .open  (u_merge.u_gate_flag.enable || u_merge.u_gate_flag.test_enable),
        .reset (!u_merge.rst_n),
        .load  ({u_load_count.merge_write})
    );

    frd_gate_row #(
        .GATE      ("u_framer.u_gate_ramp"),
        .REGISTERS ("u_framer.ramp_count_q pending_q delay_q"),
        .TERMS     (3)
    ) u_framer_ramp_gate (
        .clk   (u_framer.u_gate_ramp.clk),
        .rst_n (datapath_rst_n),
        .open  (u_framer.u_gate_ramp.enable || u_framer.u_gate_ramp.test_enable),
        .reset (!u_framer.rst_n),
        .load  ({u_load_count.framer_count,
             u_load_count.framer_pending,
             u_load_count.framer_delay})
    );

    frd_gate_row #(
        .GATE      ("u_framer.u_gate_record"),
        .REGISTERS ("u_framer.active_q stop_q overrun_q shift_q slots_q word_q chan_q next_word_q next_ready_q"),
        .TERMS     (7)
    ) u_framer_record_gate (
        .clk   (u_framer.u_gate_record.clk),
        .rst_n (datapath_rst_n),
        .open  (u_framer.u_gate_record.enable || u_framer.u_gate_record.test_enable),
        .reset (!u_framer.rst_n),
        .load  ({u_load_count.framer_state,
             u_load_count.framer_shift,
             u_load_count.framer_slots,
             u_load_count.framer_word,
             u_load_count.framer_chan,
             u_load_count.framer_next_word,
             u_load_count.framer_next_ready})
    );

    frd_gate_row #(
        .GATE      ("u_plan.u_gate_markers"),
        .REGISTERS ("u_plan.markers_q"),
        .TERMS     (1)
    ) u_plan_markers_gate (
        .clk   (u_plan.u_gate_markers.clk),
        .rst_n (rst_n),
        .open  (u_plan.u_gate_markers.enable || u_plan.u_gate_markers.test_enable),
        .reset (!u_plan.rst_n),
        .load  ({u_load_count.plan_markers})
    );

    frd_gate_row #(
        .GATE      ("u_regs.u_gate_records"),
        .REGISTERS ("u_regs.records_q"),
        .TERMS     (1)
    ) u_regs_records_gate (
        .clk   (u_regs.u_gate_records.clk),
        .rst_n (rst_n),
        .open  (u_regs.u_gate_records.enable || u_regs.u_gate_records.test_enable),
        .reset (!u_regs.rst_n),
        .load  ({u_load_count.regs_records})
    );

    frd_gate_row #(
        .GATE      ("u_spi.u_gate_read"),
        .REGISTERS ("u_spi.rdata_q u_spi.ack_toggle_q"),
        .TERMS     (1)
    ) u_spi_read_gate (
        .clk   (u_spi.u_gate_read.clk),
        .rst_n (rst_n),
        .open  (u_spi.u_gate_read.enable || u_spi.u_gate_read.test_enable),
        .reset (!u_spi.core_rst_n),
        .load  ({u_load_count.spi_rdata})
    );

    // RX FIFO entries, one gate each, on rx_clk
    for (genvar i = 0; i < 16; i++) begin : g_fifo_entry
        frd_gate_row #(
            .GATE      ($sformatf("u_rx_fifo.g_entry[%0d].u_gate", i)),
            .REGISTERS ($sformatf("u_rx_fifo.g_entry[%0d].word_q", i)),
            .TERMS     (1)
        ) u_entry_gate (
            .clk   (u_rx_fifo.g_entry[i].u_gate.clk),
            .rst_n (rx_rst_n),
            .open  (u_rx_fifo.g_entry[i].u_gate.enable || u_rx_fifo.g_entry[i].u_gate.test_enable),
            .reset (1'b0),
            .load  (u_load_count.fifo_entries && u_rx_fifo.wr_bin_q[3:0] == 4'(i))
        );
    end

    // The TX hold registers are newer than release 1.2. Their load term is
    // the launch phase, on which they must take the merge and framer outputs.
    frd_gate_row #(
        .GATE      ("u_gate_tx_hold"),
        .REGISTERS ("tx_valid_q tx_first_q tx_data_q tx_flux_q"),
        .TERMS     (1)
    ) u_tx_hold_gate (
        .clk   (u_gate_tx_hold.clk),
        .rst_n (datapath_rst_n),
        .open  (u_gate_tx_hold.enable || u_gate_tx_hold.test_enable),
        .reset (!datapath_rst_n),
        .load  ({u_tx_div.launch_q})
    );

    // The plan switch gates feed the core clock itself and are judged by
    // the plan switch runs, not by register loads.
    frd_gate_exempt #(
        .GATE   ("u_clkmux.u_gate_a"),
        .REASON ("clk_a side of the glitch-free core clock mux")
    ) u_clkmux_a_exempt ();

    frd_gate_exempt #(
        .GATE   ("u_clkmux.u_gate_b"),
        .REASON ("clk_b side of the glitch-free core clock mux")
    ) u_clkmux_b_exempt ();

endmodule

bind frd_clkgate frd_gate_seen u_seen ();

bind frd_lane frd_lane_gate_check u_gate_check (
    .clk   (clk),
    .rst_n (rst_n)
);

bind tamarin_frd frd_top_gate_check u_gate_check (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .datapath_rst_n (datapath_rst_n),
    .rx_clk         (rx_clk_mux),
    .rx_rst_n       (rx_rst_n)
);

// ============================================================================
// tamarin_frd.sv : chip top, pads, spine logic and four lanes
// ============================================================================

module tamarin_frd (
    input  logic [23:0] rx_data,
    input  logic        rx_frame,
    input  logic        rx_ramp,
    input  logic        rx_clk,
    output logic [23:0] tx_tone,
    output logic        tx_frame,
    output logic [1:0]  tx_flux,
    output logic        tx_clk,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en
);

    // Pad side
    logic [23:0]       rx_data_in;
    logic              rx_frame_in;
    logic              rx_ramp_in;
    logic              rx_clk_in;
    logic              spi_sck_in;
    logic              spi_cs_n_in;
    logic              spi_mosi_in;
    logic              clk_a_in;
    logic              clk_b_in;
    logic              rst_n_in;
    logic              test_mode_in;
    logic              scan_en_in;
    logic [23:0]       tx_tone_out;
    logic              tx_frame_out;
    logic [1:0]        tx_flux_out;
    logic              tx_clk_out;
    logic              spi_miso_out;

    // Clocks and resets
    logic              rx_clk_mux;
    logic              spi_sck_mux;
    logic              clk_b_mux;
    logic              tx_clk_launch;
    logic              tx_clk_launch_mux;
    logic              core_clk;
    logic              rst_a_n;
    logic              rst_b_n;
    logic              core_rst_n;
    logic              rx_rst_n;
    logic              rx_domain_rst_n;
    logic              rx_core_rst_n;
    logic              datapath_rst_n;
    logic              rx_hold;
    logic              slot;

    // RX
    logic              rx_open;
    logic              wr_en;
    logic [53:0]       wr_entry;
    logic              wr_full;
    logic              wr_ready;
    logic              tail_en;
    logic [24:0]       tail_word;
    logic              rx_busy;
    logic              rx_in_frame;
    logic              rx_overflow;
    logic              rx_drop_toggle;
    logic [53:0]       rd_data;
    logic              rd_visible;
    logic              rd_aged_1;
    logic              rd_aged_2;
    logic              rd_aged_3;
    logic              rd_aged_4;
    logic [24:0]       rd_tail_data;
    logic              rd_tail_toggle;
    logic              rd_pop;

    // Lane ports
    logic [3:0]        smp_valid;
    logic [6:0]        smp_chan;
    logic [23:0]       smp_data;
    logic              smp_ramp;
    logic              smp_first;
    logic [3:0]        tone_valid;
    logic [3:0][23:0]  tone_data;
    logic [3:0]        flux_req;
    logic [6:0]        flux_chan;
    logic [3:0]        flux_valid;
    logic [3:0][23:0]  flux_data;
    logic [3:0]        host_req;
    logic              host_we;
    logic [1:0]        host_sel;
    logic [7:0]        host_word;
    logic [47:0]       host_wdata;
    logic [3:0]        host_ack;
    logic [3:0][47:0]  host_rdata;
    logic [15:0]       scan_out;
    logic [3:0]        top_scan_out;

    // Spine
    logic              ramp_start;
    logic              marker;
    logic              dealer_idle;
    logic              slot_valid;
    logic              slot_first;
    logic [23:0]       slot_data;
    logic              merge_empty;
    logic [1:0]        flux_bits;
    logic              tx_hold_enable;
    logic              tx_hold_clk;
    logic              tx_valid_q;
    logic              tx_first_q;
    logic [23:0]       tx_data_q;
    logic [1:0]        tx_flux_q;
    logic              record_started;
    logic              record_cut;

    // Registers and control
    logic              reg_write;
    logic [6:0]        reg_addr;
    logic [15:0]       reg_wdata;
    logic [15:0]       reg_rdata;
    logic              ctrl_plan;
    logic              ctrl_arm;
    logic              ctrl_rx_enable;
    logic              ctrl_core_reset;
    logic              ctrl_flux_enable;
    logic              arm_clear;
    logic              active_plan;
    logic              deal_hold;
    logic [7:0]        marker_count;
    logic              status_in_frame;
    logic              status_overflow;
    logic              drop_event;
    logic              marker_clear;
    logic [11:0]       host_addr;
    logic              host_go;
    logic              host_go_we;
    logic              host_busy;
    logic [47:0]       host_read;

    // ------------------------------------------------------------------------
    // Pads
    // ------------------------------------------------------------------------

    frd_io_ring u_io (
        .rx_data      (rx_data),
        .rx_frame     (rx_frame),
        .rx_ramp      (rx_ramp),
        .rx_clk       (rx_clk),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .clk_a        (clk_a),
        .clk_b        (clk_b),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .tx_tone      (tx_tone),
        .tx_frame     (tx_frame),
        .tx_flux      (tx_flux),
        .tx_clk       (tx_clk),
        .spi_miso     (spi_miso),
        .rx_data_in   (rx_data_in),
        .rx_frame_in  (rx_frame_in),
        .rx_ramp_in   (rx_ramp_in),
        .rx_clk_in    (rx_clk_in),
        .spi_sck_in   (spi_sck_in),
        .spi_cs_n_in  (spi_cs_n_in),
        .spi_mosi_in  (spi_mosi_in),
        .clk_a_in     (clk_a_in),
        .clk_b_in     (clk_b_in),
        .rst_n_in     (rst_n_in),
        .test_mode_in (test_mode_in),
        .scan_en_in   (scan_en_in),
        .tx_tone_out  (tx_tone_out),
        .tx_frame_out (tx_frame_out),
        .tx_flux_out  (tx_flux_out),
        .tx_clk_out   (tx_clk_out),
        .spi_miso_out (spi_miso_out)
    );

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    frd_test_clocks u_test_clocks (
        .clk_a             (clk_a_in),
        .rx_clk            (rx_clk_in),
        .spi_sck           (spi_sck_in),
        .clk_b             (clk_b_in),
        .tx_clk_launch     (tx_clk_launch),
        .test_mode         (test_mode_in),
        .rx_clk_out        (rx_clk_mux),
        .spi_sck_out       (spi_sck_mux),
        .clk_b_out         (clk_b_mux),
        .tx_clk_launch_out (tx_clk_launch_mux)
    );

    frd_reset_sync u_rst_a (
        .clk       (clk_a_in),
        .rst_in_n  (rst_n_in),
        .test_mode (test_mode_in),
        .rst_out_n (rst_a_n)
    );

    frd_reset_sync u_rst_b (
        .clk       (clk_b_mux),
        .rst_in_n  (rst_n_in),
        .test_mode (test_mode_in),
        .rst_out_n (rst_b_n)
    );

    frd_clkmux u_clkmux (
        .clk_a     (clk_a_in),
        .clk_b     (clk_b_mux),
        .rst_a_n   (rst_a_n),
        .rst_b_n   (rst_b_n),
        .select    (active_plan),
        .test_mode (test_mode_in),
        .clk_out   (core_clk)
    );

    frd_reset_sync u_rst_core (
        .clk       (core_clk),
        .rst_in_n  (rst_n_in),
        .test_mode (test_mode_in),
        .rst_out_n (core_rst_n)
    );

    frd_reset_sync u_rst_rx (
        .clk       (rx_clk_mux),
        .rst_in_n  (rx_domain_rst_n),
        .test_mode (test_mode_in),
        .rst_out_n (rx_rst_n)
    );

    frd_tx_div u_tx_div (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .tx_clk_launch (tx_clk_launch),
        .tx_clk        (tx_clk_out),
        .slot          (slot)
    );

    // ------------------------------------------------------------------------
    // RX
    // ------------------------------------------------------------------------

    frd_rx_capture u_rx_cap (
        .clk       (rx_clk_mux),
        .rst_n     (rx_rst_n),
        .rx_data   (rx_data_in),
        .rx_frame  (rx_frame_in),
        .rx_ramp   (rx_ramp_in),
        .rx_open   (rx_open),
        .wr_ready  (wr_ready),
        .wr_full   (wr_full),
        .wr_en     (wr_en),
        .wr_entry  (wr_entry),
        .tail_en   (tail_en),
        .tail_word (tail_word),
        .rx_busy   (rx_busy),
        .in_frame  (rx_in_frame),
        .overflow  (rx_overflow),
        .drop_toggle (rx_drop_toggle)
    );

    frd_rx_fifo u_rx_fifo (
        .wr_clk         (rx_clk_mux),
        .wr_rst_n       (rx_rst_n),
        .wr_en          (wr_en),
        .wr_data        (wr_entry),
        .wr_full        (wr_full),
        .wr_ready       (wr_ready),
        .tail_en        (tail_en),
        .tail_data      (tail_word),
        .rd_clk         (core_clk),
        .rd_rst_n       (rx_core_rst_n),
        .rd_pop         (rd_pop),
        .rd_data        (rd_data),
        .rd_visible     (rd_visible),
        .rd_aged_1      (rd_aged_1),
        .rd_aged_2      (rd_aged_2),
        .rd_aged_3      (rd_aged_3),
        .rd_aged_4      (rd_aged_4),
        .rd_tail_data   (rd_tail_data),
        .rd_tail_toggle (rd_tail_toggle),
        .test_mode      (test_mode_in)
    );

    frd_dealer u_dealer (
        .clk            (core_clk),
        .rst_n          (datapath_rst_n),
        .test_mode      (test_mode_in),
        .slot           (slot),
        .flush          (rx_hold),
        .hold           (deal_hold),
        .overflow       (status_overflow),
        .rd_data        (rd_data),
        .rd_visible     (rd_visible),
        .rd_aged_1      (rd_aged_1),
        .rd_aged_2      (rd_aged_2),
        .rd_aged_3      (rd_aged_3),
        .rd_aged_4      (rd_aged_4),
        .rd_tail_data   (rd_tail_data),
        .rd_tail_toggle (rd_tail_toggle),
        .drop_toggle    (rx_drop_toggle),
        .rd_pop         (rd_pop),
        .smp_valid      (smp_valid),
        .smp_chan       (smp_chan),
        .smp_data       (smp_data),
        .smp_ramp       (smp_ramp),
        .smp_first      (smp_first),
        .ramp_start     (ramp_start),
        .marker         (marker),
        .idle           (dealer_idle),
        .drop_event     (drop_event)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    frd_lane u_lane0 (
        .clk        (core_clk),
        .rst_n      (datapath_rst_n),
        .test_mode  (test_mode_in),
        .smp_valid  (smp_valid[0]),
        .smp_chan   (smp_chan),
        .smp_data   (smp_data),
        .smp_ramp   (smp_ramp),
        .tone_valid (tone_valid[0]),
        .tone_data  (tone_data[0]),
        .flux_req   (flux_req[0]),
        .flux_chan  (flux_chan),
        .flux_valid (flux_valid[0]),
        .flux_data  (flux_data[0]),
        .host_req   (host_req[0]),
        .host_we    (host_we),
        .host_sel   (host_sel),
        .host_addr  (host_word),
        .host_wdata (host_wdata),
        .host_ack   (host_ack[0]),
        .host_rdata (host_rdata[0]),
        .scan_en    (scan_en_in),
        .scan_in    (rx_data_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    frd_lane u_lane1 (
        .clk        (core_clk),
        .rst_n      (datapath_rst_n),
        .test_mode  (test_mode_in),
        .smp_valid  (smp_valid[1]),
        .smp_chan   (smp_chan),
        .smp_data   (smp_data),
        .smp_ramp   (smp_ramp),
        .tone_valid (tone_valid[1]),
        .tone_data  (tone_data[1]),
        .flux_req   (flux_req[1]),
        .flux_chan  (flux_chan),
        .flux_valid (flux_valid[1]),
        .flux_data  (flux_data[1]),
        .host_req   (host_req[1]),
        .host_we    (host_we),
        .host_sel   (host_sel),
        .host_addr  (host_word),
        .host_wdata (host_wdata),
        .host_ack   (host_ack[1]),
        .host_rdata (host_rdata[1]),
        .scan_en    (scan_en_in),
        .scan_in    (rx_data_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    frd_lane u_lane2 (
        .clk        (core_clk),
        .rst_n      (datapath_rst_n),
        .test_mode  (test_mode_in),
        .smp_valid  (smp_valid[2]),
        .smp_chan   (smp_chan),
        .smp_data   (smp_data),
        .smp_ramp   (smp_ramp),
        .tone_valid (tone_valid[2]),
        .tone_data  (tone_data[2]),
        .flux_req   (flux_req[2]),
        .flux_chan  (flux_chan),
        .flux_valid (flux_valid[2]),
        .flux_data  (flux_data[2]),
        .host_req   (host_req[2]),
        .host_we    (host_we),
        .host_sel   (host_sel),
        .host_addr  (host_word),
        .host_wdata (host_wdata),
        .host_ack   (host_ack[2]),
        .host_rdata (host_rdata[2]),
        .scan_en    (scan_en_in),
        .scan_in    (rx_data_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    frd_lane u_lane3 (
        .clk        (core_clk),
        .rst_n      (datapath_rst_n),
        .test_mode  (test_mode_in),
        .smp_valid  (smp_valid[3]),
        .smp_chan   (smp_chan),
        .smp_data   (smp_data),
        .smp_ramp   (smp_ramp),
        .tone_valid (tone_valid[3]),
        .tone_data  (tone_data[3]),
        .flux_req   (flux_req[3]),
        .flux_chan  (flux_chan),
        .flux_valid (flux_valid[3]),
        .flux_data  (flux_data[3]),
        .host_req   (host_req[3]),
        .host_we    (host_we),
        .host_sel   (host_sel),
        .host_addr  (host_word),
        .host_wdata (host_wdata),
        .host_ack   (host_ack[3]),
        .host_rdata (host_rdata[3]),
        .scan_en    (scan_en_in),
        .scan_in    (rx_data_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    // ------------------------------------------------------------------------
    // TX
    // ------------------------------------------------------------------------

    frd_merge u_merge (
        .clk         (core_clk),
        .rst_n       (datapath_rst_n),
        .test_mode   (test_mode_in),
        .dealt       (smp_valid),
        .dealt_first (smp_first),
        .tone_valid  (tone_valid),
        .tone_data   (tone_data),
        .slot_valid  (slot_valid),
        .slot_first  (slot_first),
        .slot_data   (slot_data),
        .empty       (merge_empty)
    );

    frd_flux_framer u_framer (
        .clk            (core_clk),
        .rst_n          (datapath_rst_n),
        .test_mode      (test_mode_in),
        .slot           (slot),
        .ramp_start     (ramp_start),
        .flux_enable    (ctrl_flux_enable),
        .flux_valid     (flux_valid),
        .flux_data      (flux_data),
        .flux_req       (flux_req),
        .flux_chan      (flux_chan),
        .flux_bits      (flux_bits),
        .record_started (record_started),
        .record_cut     (record_cut)
    );

    // The top's own scan chains are stitched by the flow, which drives these
    assign top_scan_out = 4'b0000;

    // TX data hold
    // slot_valid, slot_first, slot_data and flux_bits change on the core
    // edges where launch_q rises, which are tx_clk_launch's own edges. These
    // registers are clocked on the core edges where launch_q falls, so that
    // u_tx_out's inputs are stable at each of its clock edges.
    assign tx_hold_enable = tx_clk_launch | ~datapath_rst_n;

    frd_clkgate u_gate_tx_hold (
        .clk         (core_clk),
        .enable      (tx_hold_enable),
        .test_enable (test_mode_in),
        .gclk        (tx_hold_clk)
    );

    always_ff @(posedge tx_hold_clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            tx_valid_q <= 1'b0;
            tx_first_q <= 1'b0;
            tx_data_q  <= '0;
            tx_flux_q  <= '0;
        end else begin
            tx_valid_q <= slot_valid;
            tx_first_q <= slot_first;
            tx_data_q  <= slot_data;
            tx_flux_q  <= flux_bits;
        end
    end

    frd_tx_out u_tx_out (
        .clk        (tx_clk_launch_mux),
        .rst_n      (datapath_rst_n),
        .slot_valid (tx_valid_q),
        .slot_first (tx_first_q),
        .slot_data  (tx_data_q),
        .flux_bits  (tx_flux_q),
        .scan_en    (scan_en_in),
        .scan_out   ({top_scan_out, scan_out[15:0]}),
        .tx_tone    (tx_tone_out),
        .tx_frame   (tx_frame_out),
        .tx_flux    (tx_flux_out)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    frd_spi_slave u_spi (
        .sck        (spi_sck_mux),
        .cs_n       (spi_cs_n_in),
        .mosi       (spi_mosi_in),
        .miso       (spi_miso_out),
        .rst_n      (rst_n_in),
        .test_mode  (test_mode_in),
        .clk        (core_clk),
        .core_rst_n (core_rst_n),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata)
    );

    frd_regs u_regs (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .pad_rst_n        (rst_n_in),
        .test_mode        (test_mode_in),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .ctrl_plan        (ctrl_plan),
        .ctrl_arm         (ctrl_arm),
        .ctrl_rx_enable   (ctrl_rx_enable),
        .ctrl_core_reset  (ctrl_core_reset),
        .ctrl_flux_enable (ctrl_flux_enable),
        .arm_clear        (arm_clear),
        .active_plan      (active_plan),
        .rx_in_frame      (status_in_frame),
        .overflow_event   (drop_event),
        .marker_count     (marker_count),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_go          (host_go),
        .host_we          (host_go_we),
        .host_busy        (host_busy),
        .host_rdata       (host_read),
        .record_started   (record_started),
        .record_cut       (record_cut),
        .marker_clear     (marker_clear),
        .rx_hold          (rx_hold),
        .rx_domain_rst_n  (rx_domain_rst_n),
        .rx_core_rst_n    (rx_core_rst_n),
        .datapath_rst_n   (datapath_rst_n)
    );

    frd_host_seq u_host (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .datapath_rst_n (datapath_rst_n),
        .test_mode      (test_mode_in),
        .go             (host_go),
        .we             (host_go_we),
        .addr           (host_addr),
        .busy           (host_busy),
        .rdata          (host_read),
        .host_req       (host_req),
        .host_we        (host_we),
        .host_sel       (host_sel),
        .host_addr      (host_word),
        .host_ack       (host_ack),
        .host_rdata     (host_rdata)
    );

    frd_plan_ctrl u_plan (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode_in),
        .ctrl_plan       (ctrl_plan),
        .ctrl_arm        (ctrl_arm),
        .ctrl_rx_enable  (ctrl_rx_enable),
        .ctrl_core_reset (ctrl_core_reset),
        .rx_busy         (rx_busy),
        .rx_in_frame     (rx_in_frame),
        .rx_overflow     (rx_overflow),
        .marker          (marker),
        .dealer_idle     (dealer_idle),
        .fifo_visible    (rd_visible),
        .merge_empty     (merge_empty),
        .marker_clear    (marker_clear),
        .active_plan     (active_plan),
        .rx_open         (rx_open),
        .deal_hold       (deal_hold),
        .arm_clear       (arm_clear),
        .marker_count    (marker_count),
        .status_in_frame (status_in_frame),
        .status_overflow (status_overflow)
    );

endmodule

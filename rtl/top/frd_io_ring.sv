// ============================================================================
// frd_io_ring.sv : pad ring, signal and supply pads
// ============================================================================

module frd_io_ring (
    input  logic [23:0]  rx_data,
    input  logic         rx_frame,
    input  logic         rx_ramp,
    input  logic         rx_clk,
    input  logic         spi_sck,
    input  logic         spi_cs_n,
    input  logic         spi_mosi,
    input  logic         clk_a,
    input  logic         clk_b,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    output wire  [23:0]  tx_tone,
    output wire          tx_frame,
    output wire  [1:0]   tx_flux,
    output wire          tx_clk,
    output wire          spi_miso,
    output logic [23:0]  rx_data_in,
    output logic         rx_frame_in,
    output logic         rx_ramp_in,
    output logic         rx_clk_in,
    output logic         spi_sck_in,
    output logic         spi_cs_n_in,
    output logic         spi_mosi_in,
    output logic         clk_a_in,
    output logic         clk_b_in,
    output logic         rst_n_in,
    output logic         test_mode_in,
    output logic         scan_en_in,
    input  logic [23:0]  tx_tone_out,
    input  logic         tx_frame_out,
    input  logic [1:0]   tx_flux_out,
    input  logic         tx_clk_out,
    input  logic         spi_miso_out
);

    // Inputs
    sg13g2_IOPadIn      u_pad_rx_data_0        (.pad (rx_data[0]), .p2c (rx_data_in[0]));
    sg13g2_IOPadIn      u_pad_rx_data_1        (.pad (rx_data[1]), .p2c (rx_data_in[1]));
    sg13g2_IOPadIn      u_pad_rx_data_2        (.pad (rx_data[2]), .p2c (rx_data_in[2]));
    sg13g2_IOPadIn      u_pad_rx_data_3        (.pad (rx_data[3]), .p2c (rx_data_in[3]));
    sg13g2_IOPadIn      u_pad_rx_data_4        (.pad (rx_data[4]), .p2c (rx_data_in[4]));
    sg13g2_IOPadIn      u_pad_rx_data_5        (.pad (rx_data[5]), .p2c (rx_data_in[5]));
    sg13g2_IOPadIn      u_pad_rx_data_6        (.pad (rx_data[6]), .p2c (rx_data_in[6]));
    sg13g2_IOPadIn      u_pad_rx_data_7        (.pad (rx_data[7]), .p2c (rx_data_in[7]));
    sg13g2_IOPadIn      u_pad_rx_data_8        (.pad (rx_data[8]), .p2c (rx_data_in[8]));
    sg13g2_IOPadIn      u_pad_rx_data_9        (.pad (rx_data[9]), .p2c (rx_data_in[9]));
    sg13g2_IOPadIn      u_pad_rx_data_10       (.pad (rx_data[10]), .p2c (rx_data_in[10]));
    sg13g2_IOPadIn      u_pad_rx_data_11       (.pad (rx_data[11]), .p2c (rx_data_in[11]));
    sg13g2_IOPadIn      u_pad_rx_data_12       (.pad (rx_data[12]), .p2c (rx_data_in[12]));
    sg13g2_IOPadIn      u_pad_rx_data_13       (.pad (rx_data[13]), .p2c (rx_data_in[13]));
    sg13g2_IOPadIn      u_pad_rx_data_14       (.pad (rx_data[14]), .p2c (rx_data_in[14]));
    sg13g2_IOPadIn      u_pad_rx_data_15       (.pad (rx_data[15]), .p2c (rx_data_in[15]));
    sg13g2_IOPadIn      u_pad_rx_data_16       (.pad (rx_data[16]), .p2c (rx_data_in[16]));
    sg13g2_IOPadIn      u_pad_rx_data_17       (.pad (rx_data[17]), .p2c (rx_data_in[17]));
    sg13g2_IOPadIn      u_pad_rx_data_18       (.pad (rx_data[18]), .p2c (rx_data_in[18]));
    sg13g2_IOPadIn      u_pad_rx_data_19       (.pad (rx_data[19]), .p2c (rx_data_in[19]));
    sg13g2_IOPadIn      u_pad_rx_data_20       (.pad (rx_data[20]), .p2c (rx_data_in[20]));
    sg13g2_IOPadIn      u_pad_rx_data_21       (.pad (rx_data[21]), .p2c (rx_data_in[21]));
    sg13g2_IOPadIn      u_pad_rx_data_22       (.pad (rx_data[22]), .p2c (rx_data_in[22]));
    sg13g2_IOPadIn      u_pad_rx_data_23       (.pad (rx_data[23]), .p2c (rx_data_in[23]));
    sg13g2_IOPadIn      u_pad_rx_frame         (.pad (rx_frame), .p2c (rx_frame_in));
    sg13g2_IOPadIn      u_pad_rx_ramp          (.pad (rx_ramp), .p2c (rx_ramp_in));
    sg13g2_IOPadIn      u_pad_rx_clk           (.pad (rx_clk), .p2c (rx_clk_in));
    sg13g2_IOPadIn      u_pad_spi_sck          (.pad (spi_sck), .p2c (spi_sck_in));
    sg13g2_IOPadIn      u_pad_spi_cs_n         (.pad (spi_cs_n), .p2c (spi_cs_n_in));
    sg13g2_IOPadIn      u_pad_spi_mosi         (.pad (spi_mosi), .p2c (spi_mosi_in));
    sg13g2_IOPadIn      u_pad_clk_a            (.pad (clk_a), .p2c (clk_a_in));
    sg13g2_IOPadIn      u_pad_clk_b            (.pad (clk_b), .p2c (clk_b_in));
    sg13g2_IOPadIn      u_pad_rst_n            (.pad (rst_n), .p2c (rst_n_in));
    sg13g2_IOPadIn      u_pad_test_mode        (.pad (test_mode), .p2c (test_mode_in));
    sg13g2_IOPadIn      u_pad_scan_en          (.pad (scan_en), .p2c (scan_en_in));

    // Outputs
    sg13g2_IOPadOut30mA u_pad_tx_tone_0        (.pad (tx_tone[0]), .c2p (tx_tone_out[0]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_1        (.pad (tx_tone[1]), .c2p (tx_tone_out[1]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_2        (.pad (tx_tone[2]), .c2p (tx_tone_out[2]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_3        (.pad (tx_tone[3]), .c2p (tx_tone_out[3]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_4        (.pad (tx_tone[4]), .c2p (tx_tone_out[4]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_5        (.pad (tx_tone[5]), .c2p (tx_tone_out[5]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_6        (.pad (tx_tone[6]), .c2p (tx_tone_out[6]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_7        (.pad (tx_tone[7]), .c2p (tx_tone_out[7]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_8        (.pad (tx_tone[8]), .c2p (tx_tone_out[8]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_9        (.pad (tx_tone[9]), .c2p (tx_tone_out[9]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_10       (.pad (tx_tone[10]), .c2p (tx_tone_out[10]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_11       (.pad (tx_tone[11]), .c2p (tx_tone_out[11]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_12       (.pad (tx_tone[12]), .c2p (tx_tone_out[12]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_13       (.pad (tx_tone[13]), .c2p (tx_tone_out[13]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_14       (.pad (tx_tone[14]), .c2p (tx_tone_out[14]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_15       (.pad (tx_tone[15]), .c2p (tx_tone_out[15]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_16       (.pad (tx_tone[16]), .c2p (tx_tone_out[16]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_17       (.pad (tx_tone[17]), .c2p (tx_tone_out[17]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_18       (.pad (tx_tone[18]), .c2p (tx_tone_out[18]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_19       (.pad (tx_tone[19]), .c2p (tx_tone_out[19]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_20       (.pad (tx_tone[20]), .c2p (tx_tone_out[20]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_21       (.pad (tx_tone[21]), .c2p (tx_tone_out[21]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_22       (.pad (tx_tone[22]), .c2p (tx_tone_out[22]));
    sg13g2_IOPadOut30mA u_pad_tx_tone_23       (.pad (tx_tone[23]), .c2p (tx_tone_out[23]));
    sg13g2_IOPadOut30mA u_pad_tx_frame         (.pad (tx_frame), .c2p (tx_frame_out));
    sg13g2_IOPadOut30mA u_pad_tx_flux_0        (.pad (tx_flux[0]), .c2p (tx_flux_out[0]));
    sg13g2_IOPadOut30mA u_pad_tx_flux_1        (.pad (tx_flux[1]), .c2p (tx_flux_out[1]));
    sg13g2_IOPadOut30mA u_pad_tx_clk           (.pad (tx_clk), .c2p (tx_clk_out));
    sg13g2_IOPadOut30mA u_pad_spi_miso         (.pad (spi_miso), .c2p (spi_miso_out));

    // Supplies
    // Eight IOVDD and IOVSS pairs: the 28 TX outputs switch on one launch
    // edge into 10 pF, and one pair for every four such drivers keeps the
    // ground bounce near 0.1 V. Core VDD and VSS have two pads a side.
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_1 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_2 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_3 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_4 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_5 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_6 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_7 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_2 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_3 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_4 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_5 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_6 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_7 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_6 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_7 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_5 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_6 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_7 ();

endmodule

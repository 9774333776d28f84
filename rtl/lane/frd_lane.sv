// ============================================================================
// frd_lane.sv : 128-channel flux-ramp demodulator lane
// ============================================================================

module frd_lane #(
    parameter int SHARE = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        smp_valid,
    input  logic [6:0]  smp_chan,
    input  logic [23:0] smp_data,
    input  logic        smp_ramp,
    output logic        tone_valid,
    output logic [23:0] tone_data,
    input  logic        flux_req,
    input  logic [6:0]  flux_chan,
    output logic        flux_valid,
    output logic [23:0] flux_data,
    input  logic        host_req,
    input  logic        host_we,
    input  logic [1:0]  host_sel,
    input  logic [7:0]  host_addr,
    input  logic [47:0] host_wdata,
    output logic        host_ack,
    output logic [47:0] host_rdata,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // Schedule, in cycles after smp_valid. Words read at cycle 2 (tone
    // phase, frequency offset, projection sums) are valid at WORD_AGE, and
    // words read at cycle 4 (base frequency, flux word, coefficients) at
    // STATE_AGE. The rotation takes a start cycle and eight iterations.
    localparam int PROJECT_STEPS = (SHARE >= 6) ? 7 : 5;
    localparam int WORD_AGE      = 4;
    localparam int STATE_AGE     = 6;
    localparam int ERROR_AGE     = 7;
    localparam int RESULT_AGE    = 8;
    localparam int ROTATE_AGE    = 9;
    localparam int TONE_AGE      = ROTATE_AGE + 9;
    localparam int VECTOR_AGE    = WORD_AGE;

    logic [18:1]        age;
    logic [18:1]        age_next;
    logic [6:0]         chan;
    logic               ramp;
    logic [15:0]        ramp_step;
    logic [7:0]         kf;
    logic [7:0]         kh;
    logic signed [15:0] ramp_cos;
    logic signed [15:0] ramp_sin;
    logic signed [15:0] error;
    logic [31:0]        theta_new;
    logic [31:0]        df_new;
    logic [47:0]        sums_new;
    logic [47:0]        coef_new;
    logic [23:0]        flux_new;

    logic               tone_rd_en;
    logic [7:0]         tone_rd_addr;
    logic [31:0]        tone_rd_data;
    logic               tone_wr_en;
    logic [7:0]         tone_wr_addr;
    logic [31:0]        tone_wr_data;
    logic               track_rd_en;
    logic [7:0]         track_rd_addr;
    logic [31:0]        track_rd_data;
    logic               track_wr_en;
    logic [7:0]         track_wr_addr;
    logic [31:0]        track_wr_data;
    logic               coef_en;
    logic               coef_we;
    logic [7:0]         coef_addr;
    logic [47:0]        coef_wr_data;
    logic [47:0]        coef_rd_data;

    logic [31:0]        tone_word;
    logic [31:0]        track_word;
    logic [47:0]        coef_word;

    // ------------------------------------------------------------------------
    // Schedule and SRAM slots
    // ------------------------------------------------------------------------

    frd_slot_sched u_sched (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .smp_valid     (smp_valid),
        .smp_chan      (smp_chan),
        .smp_ramp      (smp_ramp),
        .age           (age),
        .age_next      (age_next),
        .chan          (chan),
        .ramp          (ramp),
        .host_req      (host_req),
        .host_we       (host_we),
        .host_sel      (host_sel),
        .host_addr     (host_addr),
        .host_wdata    (host_wdata),
        .host_ack      (host_ack),
        .host_rdata    (host_rdata),
        .flux_req      (flux_req),
        .flux_chan     (flux_chan),
        .flux_valid    (flux_valid),
        .ramp_step     (ramp_step),
        .kf            (kf),
        .kh            (kh),
        .theta_new     (theta_new),
        .df_new        (df_new),
        .flux_new      (flux_new),
        .sums_new      (sums_new),
        .coef_new      (coef_new),
        .tone_word     (tone_word),
        .track_word    (track_word),
        .coef_word     (coef_word),
        .tone_rd_en    (tone_rd_en),
        .tone_rd_addr  (tone_rd_addr),
        .tone_wr_en    (tone_wr_en),
        .tone_wr_addr  (tone_wr_addr),
        .tone_wr_data  (tone_wr_data),
        .track_rd_en   (track_rd_en),
        .track_rd_addr (track_rd_addr),
        .track_wr_en   (track_wr_en),
        .track_wr_addr (track_wr_addr),
        .track_wr_data (track_wr_data),
        .coef_en       (coef_en),
        .coef_we       (coef_we),
        .coef_addr     (coef_addr),
        .coef_wr_data  (coef_wr_data)
    );

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    frd_sram_2p u_sram_tone (
        .clk     (clk),
        .rst_n   (rst_n),
        .rd_en   (tone_rd_en),
        .rd_addr (tone_rd_addr),
        .rd_data (tone_rd_data),
        .wr_en   (tone_wr_en),
        .wr_addr (tone_wr_addr),
        .wr_data (tone_wr_data)
    );

    frd_sram_2p u_sram_track (
        .clk     (clk),
        .rst_n   (rst_n),
        .rd_en   (track_rd_en),
        .rd_addr (track_rd_addr),
        .rd_data (track_rd_data),
        .wr_en   (track_wr_en),
        .wr_addr (track_wr_addr),
        .wr_data (track_wr_data)
    );

    frd_sram_1p u_sram_coef (
        .clk     (clk),
        .en      (coef_en),
        .we      (coef_we),
        .addr    (coef_addr),
        .wr_data (coef_wr_data),
        .rd_data (coef_rd_data)
    );

    // Capture registers. Clock-to-DOUT leaves about 1.2 ns of the cycle,
    // so DOUT reaches these flops with no logic in between.
    always_ff @(posedge clk) begin
        tone_word  <= tone_rd_data;
        track_word <= track_rd_data;
        coef_word  <= coef_rd_data;
    end

    // ------------------------------------------------------------------------
    // Loop: mixer, phase detector, tracking filter, tone generator
    // ------------------------------------------------------------------------

    // Units with clock gates take the load strobes of the next cycle beside
    // their own. age_next is what age takes at the next edge, and chan takes
    // smp_chan with smp_valid, which is age_next[1].
    frd_ramp_phase u_ramp (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .advance      (age[1] && chan == 7'd0),
        .advance_next (age_next[1] && smp_chan == 7'd0),
        .restart      (ramp),
        .ramp_step    (ramp_step),
        .load         (age[3]),
        .ramp_cos     (ramp_cos),
        .ramp_sin     (ramp_sin)
    );

    frd_mixer_pd u_mixer (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .sample_load (smp_valid),
        .sample      (smp_data),
        .eta_i       (coef_word[47:40]),
        .eta_q       (coef_word[39:32]),
        .error       (error)
    );

    frd_track_filter u_track (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .word_valid  (age[WORD_AGE]),
        .sum_load    (age[WORD_AGE+1]),
        .state_valid (age[STATE_AGE]),
        .error_load  (age[ERROR_AGE]),
        .result_load (age[RESULT_AGE]),
        .theta       (tone_word),
        .df          (track_word),
        .a1          (coef_word[31:16]),
        .b1          (coef_word[15:0]),
        .ramp_cos    (ramp_cos),
        .ramp_sin    (ramp_sin),
        .f0          (tone_word),
        .error       (error),
        .kf          (kf),
        .theta_new   (theta_new),
        .df_new      (df_new)
    );

    frd_tone_gen u_tone (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .start           (age[ROTATE_AGE]),
        .front_step      (age[ROTATE_AGE+1 +: 4]),
        .back_step       (age[ROTATE_AGE+5 +: 4]),
        .start_next      (age_next[ROTATE_AGE]),
        .front_step_next (age_next[ROTATE_AGE+1 +: 4]),
        .back_step_next  (age_next[ROTATE_AGE+5 +: 4]),
        .theta           (theta_new),
        .tone            (tone_data)
    );

    assign tone_valid = age[TONE_AGE];

    // ------------------------------------------------------------------------
    // Projection, arctangent and unwrap
    // ------------------------------------------------------------------------

    frd_projection #(
        .SHARE (SHARE)
    ) u_project (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .coef_valid (age[STATE_AGE]),
        .coef_word  (coef_word),
        .sums_valid (age[WORD_AGE]),
        .sums_word  (coef_word),
        .ramp       (ramp),
        .prime      (age[ERROR_AGE]),
        .step       (age[ERROR_AGE+1 +: PROJECT_STEPS]),
        .prime_next (age_next[ERROR_AGE]),
        .step_next  (age_next[ERROR_AGE+1 +: PROJECT_STEPS]),
        .error      (error),
        .ramp_cos   (ramp_cos),
        .ramp_sin   (ramp_sin),
        .kh         (kh),
        .sums_new   (sums_new),
        .coef_new   (coef_new)
    );

    frd_atan_unwrap u_atan (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .ramp      (ramp),
        .load      (age[VECTOR_AGE]),
        .sums      (coef_word),
        .flux_word (track_word[23:0]),
        .flux_new  (flux_new)
    );

    assign flux_data = track_word[23:0];

    // Scan chains are stitched by the flow
    assign scan_out = '0;

endmodule

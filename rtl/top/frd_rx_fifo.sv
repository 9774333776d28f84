// ============================================================================
// frd_rx_fifo.sv : 16-entry Gray-pointer FIFO, rx_clk to core
// ============================================================================

module frd_rx_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_en,
    input  logic [53:0] wr_data,
    output logic        wr_full,
    output logic        wr_ready,
    input  logic        tail_en,
    input  logic [24:0] tail_data,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_pop,
    output logic [53:0] rd_data,
    output logic        rd_visible,
    output logic        rd_aged_1,
    output logic        rd_aged_2,
    output logic        rd_aged_3,
    output logic        rd_aged_4,
    output logic [24:0] rd_tail_data,
    output logic        rd_tail_toggle,
    input  logic        test_mode
);

    logic [53:0] memory [16];
    logic [15:0] entry_clk;

    logic [24:0] tail_word_q;
    logic        tail_toggle_q;

    logic [4:0]  wr_bin_q;
    logic [4:0]  wr_gray_q;
    logic [4:0]  wr_bin_next;
    logic [4:0]  rd_gray_sync;

    logic [4:0]  rd_bin_q;
    logic [4:0]  rd_gray_q;
    logic [4:0]  rd_bin_next;
    logic [4:0]  wr_gray_sync;
    logic [4:0]  wr_seen;
    logic [4:0]  wr_seen_1_q;
    logic [4:0]  wr_seen_2_q;
    logic [4:0]  wr_seen_3_q;
    logic [4:0]  wr_seen_4_q;
    logic [4:0]  ahead_1;
    logic [4:0]  ahead_2;
    logic [4:0]  ahead_3;
    logic [4:0]  ahead_4;
    logic        rd_live_q;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // One clock gate per entry
    for (genvar i = 0; i < 16; i++) begin : g_entry
        logic        select;
        logic [53:0] word_q;

        assign select = wr_en & (wr_bin_q[3:0] == 4'(i));

        frd_clkgate u_gate (
            .clk         (wr_clk),
            .enable      (select),
            .test_enable (test_mode),
            .gclk        (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            word_q <= wr_data;
        end

        assign memory[i] = word_q;
    end

    // Write pointer
    assign wr_bin_next = wr_bin_q + 5'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin_q  <= '0;
            wr_gray_q <= '0;
        end else if (wr_en) begin
            wr_bin_q  <= wr_bin_next;
            wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    frd_sync2 #(
        .WIDTH       (5),
        .RESET_VALUE (1'b0)
    ) u_sync_rd (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray_q),
        .q     (rd_gray_sync)
    );

    assign wr_full = (wr_gray_q == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});

    // Tail word
    // Channel 511 on a falling edge is held here with its own toggle, so the
    // frame's last transfer never waits for a later rx_clk edge.
    always_ff @(negedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            tail_toggle_q <= 1'b0;
        end else if (tail_en) begin
            tail_toggle_q <= ~tail_toggle_q;
        end
    end

    always_ff @(negedge wr_clk) begin
        if (tail_en) begin
            tail_word_q <= tail_data;
        end
    end

    // The writer starts only once the read side is out of reset too.
    frd_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_live (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_live_q),
        .q     (wr_ready)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_live_q <= 1'b0;
        end else begin
            rd_live_q <= 1'b1;
        end
    end

    frd_sync2 #(
        .WIDTH       (5),
        .RESET_VALUE (1'b0)
    ) u_sync_wr (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray_q),
        .q     (wr_gray_sync)
    );

    // Gray to binary
    always_comb begin
        for (int i = 0; i < 5; i++) begin
            wr_seen[i] = ^(wr_gray_sync >> i);
        end
    end

    // Read pointer
    assign rd_bin_next = rd_bin_q + 5'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin_q  <= '0;
            rd_gray_q <= '0;
        end else if (rd_pop) begin
            rd_bin_q  <= rd_bin_next;
            rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    assign rd_data    = memory[rd_bin_q[3:0]];
    assign rd_visible = (wr_seen != rd_bin_q);

    // Age of the head entry
    // Delayed copies of the synchronized write pointer tell whether the head
    // entry has been visible for two or for four cycles. A pointer that lags
    // the read pointer gives a negative distance and counts as not visible.
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_seen_1_q <= '0;
            wr_seen_2_q <= '0;
            wr_seen_3_q <= '0;
            wr_seen_4_q <= '0;
        end else begin
            wr_seen_1_q <= wr_seen;
            wr_seen_2_q <= wr_seen_1_q;
            wr_seen_3_q <= wr_seen_2_q;
            wr_seen_4_q <= wr_seen_3_q;
        end
    end

    assign ahead_1   = wr_seen_1_q - rd_bin_q;
    assign ahead_2   = wr_seen_2_q - rd_bin_q;
    assign ahead_3   = wr_seen_3_q - rd_bin_q;
    assign ahead_4   = wr_seen_4_q - rd_bin_q;
    assign rd_aged_1 = (ahead_1 != 5'd0) & (~ahead_1[4] | (ahead_1 == 5'd16));
    assign rd_aged_2 = (ahead_2 != 5'd0) & (~ahead_2[4] | (ahead_2 == 5'd16));
    assign rd_aged_3 = (ahead_3 != 5'd0) & (~ahead_3[4] | (ahead_3 == 5'd16));
    assign rd_aged_4 = (ahead_4 != 5'd0) & (~ahead_4[4] | (ahead_4 == 5'd16));

    // Tail word, read once its toggle has passed the synchronizer
    frd_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_tail (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (tail_toggle_q),
        .q     (rd_tail_toggle)
    );

    assign rd_tail_data = tail_word_q;

endmodule

// ============================================================================
// frd_dealer.sv : deals samples from the RX FIFO to the lanes
// ============================================================================

module frd_dealer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        slot,
    input  logic        flush,
    input  logic        hold,
    input  logic        overflow,
    input  logic [53:0] rd_data,
    input  logic        rd_visible,
    input  logic        rd_aged_1,
    input  logic        rd_aged_2,
    input  logic        rd_aged_3,
    input  logic        rd_aged_4,
    input  logic [24:0] rd_tail_data,
    input  logic        rd_tail_toggle,
    input  logic        drop_toggle,
    output logic        rd_pop,
    output logic [3:0]  smp_valid,
    output logic [6:0]  smp_chan,
    output logic [23:0] smp_data,
    output logic        smp_ramp,
    output logic        smp_first,
    output logic        ramp_start,
    output logic        marker,
    output logic        idle,
    output logic        drop_event
);

    localparam logic [1:0] KIND_EMPTY = 2'b00;
    localparam logic [1:0] KIND_DATA  = 2'b01;
    localparam logic [1:0] KIND_FIRST = 2'b10;

    localparam logic [8:0] LAST_CHANNEL = 9'd511;

    logic        running_q;
    logic [8:0]  channel_q;
    logic        half_q;
    logic        chain_q;
    logic [1:0]  rest_q;
    logic        frame_ramp_q;
    logic        tail_frame_q;
    logic        tail_mark_q;
    logic [3:0]  valid_q;
    logic        ramp_start_q;
    logic        marker_q;
    logic        drop_sync;
    logic        drop_seen_q;
    logic        dropped;

    logic        half_select;
    logic        at_tail;
    logic        tail_ready;
    logic        head_ready;
    logic [26:0] current;
    logic [1:0]  kind;
    logic        ramp;
    logic        is_start;
    logic        last_half;
    logic        start_ready;
    logic        deal;
    logic        drop;
    logic        abandon;
    logic        take;
    logic [8:0]  channel;
    logic        first;
    logic        bus_enable;
    logic        bus_clk;

    // Head transfer
    // An entry whose first half is empty holds a frame that starts on its
    // second half. Channel 511 of such a frame comes from the tail word,
    // which is ready once its toggle differs from the value seen when the
    // frame started.
    assign half_select = half_q | (rd_data[26:25] == KIND_EMPTY);
    assign at_tail     = running_q & tail_frame_q & (channel_q == LAST_CHANNEL);
    assign tail_ready  = (rd_tail_toggle != tail_mark_q);
    assign head_ready  = at_tail ? tail_ready : rd_visible;

    always_comb begin
        if (at_tail) begin
            current = {KIND_DATA, rd_tail_data};
        end else if (half_select) begin
            current = rd_data[53:27];
        end else begin
            current = rd_data[26:0];
        end
    end

    assign kind      = current[26:25];
    assign ramp      = current[24];
    assign is_start  = (kind == KIND_FIRST);
    assign last_half = half_select | (rd_data[53:52] == KIND_EMPTY);

    // Frame start
    // A first entry must have been visible for two cycles, or for four if
    // channel 0 is its second half, whose next entry comes a whole rx_clk
    // period later. A start in the slot right after channel 511 needs one
    // cycle less, the least that still covers one cycle of synchronizer
    // wander. A frame that follows without a gap always has that, so it
    // leaves TX without a gap too, and one that comes late because the card
    // held or moved rx_clk between the frames waits until it has.
    always_comb begin
        if (chain_q) begin
            start_ready = half_select ? rd_aged_3 : rd_aged_1;
        end else begin
            start_ready = half_select ? rd_aged_4 : rd_aged_2;
        end
    end

    // Frames dropped by the writer
    // After a FIFO overflow the writer drops the rest of the frame, so the
    // dealer leaves it at once instead of waiting for the next frame flag,
    // which may never come while RX is closed. Its entries still in the
    // FIFO are then dropped as entries outside a frame.
    frd_sync2 u_sync_drop (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (drop_toggle),
        .q     (drop_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_seen_q <= 1'b0;
        end else begin
            drop_seen_q <= drop_sync;
        end
    end

    assign dropped = drop_sync ^ drop_seen_q;

    // ECO 1: one pulse for each change of the drop toggle, for STATUS[3]
    assign drop_event = dropped;

    // Slot decision
    always_comb begin
        deal    = 1'b0;
        drop    = 1'b0;
        abandon = 1'b0;
        if (slot && !flush && !dropped && head_ready) begin
            if (running_q) begin
                abandon = is_start;
                deal    = ~is_start;
            end else if (rest_q == 2'd0) begin
                drop = ~is_start;
                deal = is_start & ~hold & start_ready;
            end
        end
    end

    assign take    = (deal & ~at_tail) | drop;
    assign rd_pop  = take & last_half;
    assign channel = running_q ? channel_q : 9'd0;
    assign first   = (channel == 9'd0);

    // Frame state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q    <= 1'b0;
            channel_q    <= '0;
            half_q       <= 1'b0;
            chain_q      <= 1'b0;
            rest_q       <= '0;
            frame_ramp_q <= 1'b0;
            tail_frame_q <= 1'b0;
            tail_mark_q  <= 1'b0;
        end else if (flush) begin
            running_q    <= 1'b0;
            channel_q    <= '0;
            half_q       <= 1'b0;
            chain_q      <= 1'b0;
            rest_q       <= 2'd2;
        end else if (dropped) begin
            if (running_q) begin
                running_q <= 1'b0;
                rest_q    <= 2'd2;
            end
        end else if (slot) begin
            if (take) begin
                half_q <= ~last_half;
            end
            if (deal) begin
                running_q <= (channel != LAST_CHANNEL);
                channel_q <= channel + 9'd1;
            end
            chain_q <= deal & (channel == LAST_CHANNEL);
            if (deal && first) begin
                frame_ramp_q <= ramp;
                tail_frame_q <= half_select;
                tail_mark_q  <= rd_tail_toggle;
            end
            // After an abandoned frame the lanes get two idle slots, so that
            // no lane sees two samples closer than 8 cycles.
            if (abandon) begin
                running_q <= 1'b0;
                rest_q    <= 2'd2;
            end else if (!running_q && rest_q != 2'd0) begin
                rest_q    <= rest_q - 2'd1;
            end
        end
    end

    // Lane strobes and events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q      <= '0;
            ramp_start_q <= 1'b0;
            marker_q     <= 1'b0;
        end else begin
            valid_q      <= deal ? (4'b0001 << channel[1:0]) : 4'b0000;
            ramp_start_q <= deal & first & ramp;
            marker_q     <= deal & (channel == LAST_CHANNEL) & ramp;
        end
    end

    // Sample bus, shared by the four lanes
    // The gate also opens during reset, so the reset branch runs on a clock
    // edge where the reset net never falls.
    assign bus_enable = deal | ~rst_n;

    frd_clkgate u_gate_bus (
        .clk         (clk),
        .enable      (bus_enable),
        .test_enable (test_mode),
        .gclk        (bus_clk)
    );

    always_ff @(posedge bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_chan  <= '0;
            smp_data  <= '0;
            smp_ramp  <= 1'b0;
            smp_first <= 1'b0;
        end else begin
            smp_chan  <= channel[8:2];
            smp_data  <= current[23:0];
            smp_ramp  <= first ? ramp : frame_ramp_q;
            smp_first <= first;
        end
    end

    assign smp_valid  = valid_q;
    assign ramp_start = ramp_start_q;
    assign marker     = marker_q;
    assign idle       = ~running_q;

    // Frame continuity
    // The check skips cycles in reset, because a reset held from power-up
    // acts only at the first clock edge and the frame state carries
    // power-up values until then.
    always_ff @(posedge clk) begin
        if (rst_n && slot && running_q && !flush && !overflow) begin
            assert (head_ready && !is_start)
                else $error("frd_dealer: hole in frame at channel %0d", channel_q);
        end
    end

endmodule

// ============================================================================
// frd_rx_capture.sv : RX DDR capture and frame writer
// ============================================================================

module frd_rx_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] rx_data,
    input  logic        rx_frame,
    input  logic        rx_ramp,
    input  logic        rx_open,
    input  logic        wr_ready,
    input  logic        wr_full,
    output logic        wr_en,
    output logic [53:0] wr_entry,
    output logic        tail_en,
    output logic [24:0] tail_word,
    output logic        rx_busy,
    output logic        in_frame,
    output logic        overflow,
    output logic        drop_toggle
);

    // Half kinds, shared with the dealer
    localparam logic [1:0] KIND_EMPTY = 2'b00;
    localparam logic [1:0] KIND_DATA  = 2'b01;
    localparam logic [1:0] KIND_FIRST = 2'b10;

    localparam logic [8:0] LAST_CHANNEL = 9'd511;

    logic [25:0] fall_q;
    logic        open_sync;
    logic        accept;
    logic [8:0]  channel_q;
    logic        busy_q;
    logic        overflow_q;
    logic        drop_q;

    logic        a_start;
    logic        a_valid;
    logic        a_end;
    logic [8:0]  a_channel;
    logic [1:0]  a_kind;
    logic        a_in_frame;
    logic [8:0]  a_next;
    logic        b_start;
    logic        b_valid;
    logic        b_end;
    logic [1:0]  b_kind;
    logic        b_in_frame;
    logic [8:0]  b_next;
    logic        write;
    logic        lost;

    // Falling-edge capture
    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fall_q <= '0;
        end else begin
            fall_q <= {rx_ramp, rx_frame, rx_data};
        end
    end

    // Open request from the core
    frd_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_open (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_open),
        .q     (open_sync)
    );

    assign accept = open_sync & wr_ready;

    // Pairing
    // A pair is a falling-edge transfer and the rising-edge transfer after
    // it, written on that rising edge straight from the pins, so no write
    // waits for an edge of the gap that follows a frame. That edge can come
    // late, or not at all, when the card changes its rate or stops rx_clk.
    // Channel 511 on a falling edge goes through the FIFO's tail word.

    // First transfer of the pair (falling edge)
    // A frame starts only on rx_frame while RX is open. Inside a frame
    // rx_frame is ignored and exactly 512 transfers are taken.
    assign a_start    = ~in_frame & fall_q[24] & accept;
    assign a_valid    = in_frame | a_start;
    assign a_channel  = a_start ? 9'd0 : channel_q;
    assign a_end      = a_valid & (a_channel == LAST_CHANNEL);
    assign a_in_frame = a_valid & ~a_end;
    assign a_next     = a_channel + 9'd1;

    always_comb begin
        if (a_start) begin
            a_kind = KIND_FIRST;
        end else if (a_in_frame) begin
            a_kind = KIND_DATA;
        end else begin
            a_kind = KIND_EMPTY;
        end
    end

    // Second transfer of the pair (rising edge, from the pins)
    // Only the frame flag comes from the pin. The rest is worked out from
    // registers, so the flag enters the frame logic late, within the RX
    // input window.
    assign b_end      = a_in_frame & (a_next == LAST_CHANNEL);
    assign b_start    = ~a_in_frame & accept & rx_frame;
    assign b_valid    = a_in_frame | b_start;
    assign b_in_frame = (a_in_frame & ~b_end) | b_start;
    assign b_next     = b_start ? 9'd1 : a_next + 9'd1;

    always_comb begin
        if (b_start) begin
            b_kind = KIND_FIRST;
        end else if (a_in_frame) begin
            b_kind = KIND_DATA;
        end else begin
            b_kind = KIND_EMPTY;
        end
    end

    // Pair write
    // A full FIFO drops the pair and abandons the frame, and the writer
    // waits for the next rx_frame.
    assign write    = b_valid;
    assign lost     = write & wr_full;
    assign wr_en    = write & ~wr_full;
    assign wr_entry = {b_kind, rx_ramp, rx_data, a_kind, fall_q[25], fall_q[23:0]};

    // Tail word, taken on the falling edge that carries channel 511
    assign tail_en   = in_frame & (channel_q == LAST_CHANNEL);
    assign tail_word = {rx_ramp, rx_data};

    // Frame state, kept for the next falling-edge transfer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame  <= 1'b0;
            channel_q <= '0;
        end else if (lost) begin
            in_frame  <= 1'b0;
            channel_q <= '0;
        end else begin
            in_frame  <= b_in_frame;
            channel_q <= b_in_frame ? b_next : 9'd0;
        end
    end

    // Status
    // drop_q toggles for every dropped frame, so that the dealer can leave
    // a frame whose remaining transfers will never come.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q     <= 1'b0;
            overflow_q <= 1'b0;
            drop_q     <= 1'b0;
        end else begin
            busy_q     <= open_sync | (b_in_frame & ~lost);
            overflow_q <= overflow_q | lost;
            drop_q     <= drop_q ^ lost;
        end
    end

    assign rx_busy     = busy_q;
    assign overflow    = overflow_q;
    assign drop_toggle = drop_q;

endmodule

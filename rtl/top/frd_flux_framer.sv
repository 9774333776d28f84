// ============================================================================
// frd_flux_framer.sv : flux record serializer on tx_flux
// ============================================================================

module frd_flux_framer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             slot,
    input  logic             ramp_start,
    input  logic             flux_enable,
    input  logic [3:0]       flux_valid,
    input  logic [3:0][23:0] flux_data,
    output logic [3:0]       flux_req,
    output logic [6:0]       flux_chan,
    output logic [1:0]       flux_bits,
    output logic             record_started,
    output logic             record_cut
);

    localparam logic [15:0] SYNC_PATTERN = 16'hA5C3;
    localparam logic [9:0]  WORD_COUNT   = 10'd512;

    // The record starts 128 cycles after channel 0 of the ramp frame is
    // dealt, which leaves the lanes time to write the first flux words.
    localparam logic [6:0]  START_DELAY  = 7'd127;

    logic [14:0] ramp_count_q;
    logic        pending_q;
    logic [6:0]  delay_q;
    logic        active_q;
    logic        stop_q;
    logic        overrun_q;
    logic [31:0] shift_q;
    logic [3:0]  slots_q;
    logic [9:0]  word_q;
    logic [23:0] next_word_q;
    logic        next_ready_q;
    logic [3:0]  req_q;
    logic [6:0]  chan_q;
    logic        started_q;
    logic        cut_q;

    logic        due;
    logic        start;
    logic        word_end;
    logic        finish;
    logic        load_word;
    logic        request;
    logic [8:0]  request_word;
    logic [23:0] response;
    logic        ramp_enable;
    logic        ramp_clk;
    logic        record_enable;
    logic        record_clk;

    // Ramp events
    // A record that comes due with flux_enable low is skipped.
    assign due = slot & ~active_q & pending_q & (delay_q == 7'd0);

    // Ramp gate
    // The ramp registers load only on ramp_start and while a record is
    // pending. Like every gate here it also opens during reset, so the reset
    // branch runs on a clock edge where the reset net never falls.
    assign ramp_enable = ramp_start | pending_q | ~rst_n;

    frd_clkgate u_gate_ramp (
        .clk         (clk),
        .enable      (ramp_enable),
        .test_enable (test_mode),
        .gclk        (ramp_clk)
    );

    always_ff @(posedge ramp_clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp_count_q <= '0;
            pending_q    <= 1'b0;
            delay_q      <= '0;
        end else if (ramp_start) begin
            ramp_count_q <= ramp_count_q + 15'd1;
            pending_q    <= 1'b1;
            delay_q      <= START_DELAY;
        end else if (due) begin
            pending_q    <= 1'b0;
        end else if (pending_q && delay_q != 7'd0) begin
            delay_q      <= delay_q - 7'd1;
        end
    end

    // Record sequence, one step per TX slot
    assign start     = due & flux_enable;
    assign word_end  = slot & active_q & (slots_q == 4'd0);
    assign finish    = word_end & (stop_q | (word_q == WORD_COUNT));
    assign load_word = word_end & ~finish;

    // Record gate
    // Every record and prefetch load falls in a cycle with a record pending
    // or active, or with a flux word returning from a lane.
    assign record_enable = active_q | pending_q | (|flux_valid) | ~rst_n;

    frd_clkgate u_gate_record (
        .clk         (clk),
        .enable      (record_enable),
        .test_enable (test_mode),
        .gclk        (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q  <= 1'b0;
            stop_q    <= 1'b0;
            overrun_q <= 1'b0;
            shift_q   <= '0;
            slots_q   <= '0;
            word_q    <= '0;
        end else begin
            if (start) begin
                active_q  <= 1'b1;
                stop_q    <= 1'b0;
                overrun_q <= 1'b0;
                shift_q   <= {SYNC_PATTERN, ramp_count_q, overrun_q};
                slots_q   <= 4'd15;
                word_q    <= '0;
            end else if (finish) begin
                active_q  <= 1'b0;
                stop_q    <= 1'b0;
                overrun_q <= overrun_q | (word_q != WORD_COUNT);
                shift_q   <= '0;
            end else if (load_word) begin
                shift_q   <= {next_word_q, 8'd0};
                slots_q   <= 4'd11;
                word_q    <= word_q + 10'd1;
            end else if (slot && active_q) begin
                shift_q   <= {shift_q[29:0], 2'b00};
                slots_q   <= slots_q - 4'd1;
            end
            // A ramp reset ends the record in progress after its current word
            if (ramp_start && active_q) begin
                stop_q    <= 1'b1;
            end
        end
    end

    assign flux_bits = shift_q[31:30];

    // Flux word prefetch
    // The word after the one being sent is read while the current one
    // shifts out, 24 cycles against the lane's 16.
    assign request      = start | (load_word & (word_q != WORD_COUNT - 10'd1));
    assign request_word = start ? 9'd0 : word_q[8:0] + 9'd1;

    always_comb begin
        response = '0;
        for (int k = 0; k < 4; k++) begin
            response = response | (flux_data[k] & {24{flux_valid[k]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= '0;
        end else begin
            req_q <= request ? (4'b0001 << request_word[1:0]) : 4'b0000;
        end
    end

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_q       <= '0;
            next_word_q  <= '0;
            next_ready_q <= 1'b0;
        end else begin
            if (request) begin
                chan_q <= request_word[8:2];
            end
            if (|flux_valid) begin
                next_word_q  <= response;
                next_ready_q <= 1'b1;
            end else if (load_word) begin
                next_ready_q <= 1'b0;
            end
        end
    end

    assign flux_req  = req_q;
    assign flux_chan = chan_q;

    // Counter events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_q <= 1'b0;
            cut_q     <= 1'b0;
        end else begin
            started_q <= start;
            cut_q     <= finish & (word_q != WORD_COUNT);
        end
    end

    assign record_started = started_q;
    assign record_cut     = cut_q;

    // Prefetch in time
    // The check skips cycles in reset, because a reset held from power-up
    // acts only at the first clock edge and the record state carries
    // power-up values until then.
    always_ff @(posedge clk) begin
        if (rst_n && load_word) begin
            assert (next_ready_q)
                else $error("frd_flux_framer: flux word %0d not read in time", word_q);
        end
    end

endmodule

// ============================================================================
// frd_merge.sv : merges lane tones into the TX slot stream
// ============================================================================

module frd_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic [3:0]       dealt,
    input  logic             dealt_first,
    input  logic [3:0]       tone_valid,
    input  logic [3:0][23:0] tone_data,
    output logic             slot_valid,
    output logic             slot_first,
    output logic [23:0]      slot_data,
    output logic             empty
);

    logic [15:0] first_q;
    logic [4:0]  write_q;
    logic [4:0]  read_q;
    logic        tone;
    logic [23:0] tone_word;
    logic        tone_first;
    logic        held_valid_q;
    logic        held_first_q;
    logic [23:0] held_data_q;
    logic        flag_enable;
    logic        flag_clk;

    // Frame flag of every sample in flight
    // Lanes return tones in the order the samples were dealt, so a small
    // FIFO of first-channel flags pairs each tone with its tx_frame bit
    // whatever the lane latency.
    assign flag_enable = (|dealt) | ~rst_n;

    frd_clkgate u_gate_flag (
        .clk         (clk),
        .enable      (flag_enable),
        .test_enable (test_mode),
        .gclk        (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= '0;
            write_q <= '0;
        end else if (|dealt) begin
            first_q[write_q[3:0]] <= dealt_first;
            write_q               <= write_q + 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= '0;
        end else if (tone) begin
            read_q <= read_q + 5'd1;
        end
    end

    // Tone select
    assign tone = |tone_valid;

    always_comb begin
        tone_word = '0;
        for (int k = 0; k < 4; k++) begin
            tone_word = tone_word | (tone_data[k] & {24{tone_valid[k]}});
        end
    end

    assign tone_first = first_q[read_q[3:0]];

    // Slot hold
    // Each tone is offered for two cycles, so exactly one tx_clk_launch
    // edge takes it whatever the lane latency's parity.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid_q <= 1'b0;
            held_first_q <= 1'b0;
            held_data_q  <= '0;
        end else begin
            held_valid_q <= tone;
            held_first_q <= tone & tone_first;
            held_data_q  <= tone_word;
        end
    end

    assign slot_valid = tone | held_valid_q;
    assign slot_first = tone ? tone_first : held_first_q;
    assign slot_data  = tone ? tone_word : held_data_q;
    assign empty      = (write_q == read_q) & ~held_valid_q;

    // Lane order
    // The checks skip cycles in reset, because a reset held from power-up
    // acts only at the first clock edge and the lanes' tone strobes and the
    // pointers carry power-up values until then.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert ((tone_valid & (tone_valid - 4'd1)) == 4'd0)
                else $error("frd_merge: two lanes offer a tone in one cycle");
            assert (!tone || write_q != read_q)
                else $error("frd_merge: tone without a sample in flight");
        end
    end

endmodule

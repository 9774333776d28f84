// ============================================================================
// scan_tb.sv : pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

    localparam int  MAX_CHAINS = 20;
    localparam int  MAX_LENGTH = 4096;
    localparam int  EXTRA      = 256;
    localparam real PERIOD     = 40.0;

    logic                  clk = 1'b0;
    logic [MAX_CHAINS-1:0] scan_in = '0;
    wire  [MAX_CHAINS-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

`ifdef CHIP
    wire [23:0] tx_tone;
    wire        tx_frame;
    wire [1:0]  tx_flux;
    wire        tx_clk;
    wire        spi_miso;

    tamarin_frd dut (
        .clk_a     (clk),
        .clk_b     (1'b0),
        .rst_n     (1'b1),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .rx_clk    (1'b0),
        .rx_data   ({4'h0, scan_in[19:0]}),
        .rx_frame  (1'b0),
        .rx_ramp   (1'b0),
        .tx_clk    (tx_clk),
        .tx_tone   (tx_tone),
        .tx_frame  (tx_frame),
        .tx_flux   (tx_flux),
        .spi_sck   (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso)
    );

    assign scan_out = tx_tone[19:0];
`else
    wire        tone_valid;
    wire [23:0] tone_data;
    wire        flux_valid;
    wire [23:0] flux_data;
    wire        host_ack;
    wire [47:0] host_rdata;
    wire [3:0]  lane_scan_out;

    frd_lane dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .test_mode  (1'b1),
        .smp_valid  (1'b0),
        .smp_chan   (7'd0),
        .smp_data   (24'd0),
        .smp_ramp   (1'b0),
        .tone_valid (tone_valid),
        .tone_data  (tone_data),
        .flux_req   (1'b0),
        .flux_chan  (7'd0),
        .flux_valid (flux_valid),
        .flux_data  (flux_data),
        .host_req   (1'b0),
        .host_we    (1'b0),
        .host_sel   (2'd0),
        .host_addr  (8'd0),
        .host_wdata (48'd0),
        .host_ack   (host_ack),
        .host_rdata (host_rdata),
        .scan_en    (1'b1),
        .scan_in    (scan_in[3:0]),
        .scan_out   (lane_scan_out)
    );

    assign scan_out = {16'd0, lane_scan_out};
`endif

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    int chains = 0;
    int length   [MAX_CHAINS];
    int inverted [MAX_CHAINS];
    bit pattern  [MAX_CHAINS][MAX_LENGTH + EXTRA];
    bit seen     [MAX_CHAINS][MAX_LENGTH + EXTRA];

    always #(PERIOD / 2.0) clk = ~clk;

    // The shift delay that explains every bit seen, or -1
    function automatic int delay_found(input int chain, input int cycles);
        bit match;
        for (int delay = 1; delay < cycles - EXTRA / 2; delay++) begin
            match = 1'b1;
            for (int t = delay; t < cycles && match; t++)
                if (seen[chain][t] != (pattern[chain][t - delay] ^ 1'(inverted[chain])))
                    match = 1'b0;
            if (match)
                return delay;
        end
        return -1;
    endfunction

    initial begin : main
        int longest;
        int cycles;
        int seed;
        int found;
        int wrong;
        int compared;
        int failed;

        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("chains=%d", chains));
        void'($urandom(seed));
        longest = 0;
        for (int c = 0; c < chains; c++) begin
            length[c] = -1;
            inverted[c] = 0;
            void'($value$plusargs($sformatf("length%0d=%%d", c), length[c]));
            void'($value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c]));
            if (length[c] > longest)
                longest = length[c];
        end
        if (chains < 1 || chains > MAX_CHAINS || longest < 1 || longest > MAX_LENGTH) begin
            $display("SCAN FAIL: %0d chains, longest %0d", chains, longest);
            $finish;
        end

        // Random bits, with a run of ones and one of zeros near the start
        cycles = longest + EXTRA;
        for (int c = 0; c < chains; c++)
            for (int t = 0; t < cycles; t++)
                pattern[c][t] = (t >= 8 && t < 24) ? 1'b1 : (t >= 24 && t < 40) ? 1'b0 : 1'($urandom);

        // Inputs change a quarter period after the rising edge and outputs
        // are read a quarter period before the next one, clear of the
        // falling edge that some chain registers use.
        for (int t = 0; t < cycles; t++) begin
            @(posedge clk);
            #(PERIOD / 4.0);
            for (int c = 0; c < chains; c++)
                scan_in[c] = pattern[c][t];
            #(PERIOD / 2.0);
            for (int c = 0; c < chains; c++)
                seen[c][t] = scan_out[c];
        end

        failed = 0;
        compared = 0;
        for (int c = 0; c < chains; c++) begin
            wrong = 0;
            if (length[c] < 1) begin
                wrong = cycles;
            end else begin
                for (int t = length[c]; t < cycles; t++) begin
                    compared++;
                    if (seen[c][t] != (pattern[c][t - length[c]] ^ 1'(inverted[c])))
                        wrong++;
                end
            end
            found = delay_found(c, cycles);
            $display("chain %0d: length %0d, pattern found after %0d shifts, %0d of %0d bits wrong",
                     c, length[c], found, wrong, cycles - length[c]);
            if (wrong != 0 || found != length[c])
                failed++;
        end
        $display("FIGURE scan_chains %0d", chains);
        $display("FIGURE scan_longest_chain %0d", longest);
        $display("FIGURE scan_bits_compared %0d", compared);
        $display("FIGURE scan_chains_failed %0d", failed);
        if (failed == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d chains", failed);
        $finish;
    end

endmodule

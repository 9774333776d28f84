// ============================================================================
// frd_spi_slave.sv : SPI mode 0 slave with core-domain handshake
// ============================================================================

module frd_spi_slave (
    input  logic        sck,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        clk,
    input  logic        core_rst_n,
    output logic        reg_write,
    output logic [6:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata
);

    logic        bit_rst_n;
    logic [5:0]  count_q;
    logic [14:0] shift_q;
    logic        read_q;
    logic [6:0]  addr_q;
    logic [15:0] wdata_q;
    logic        wr_toggle_q;
    logic        rd_toggle_q;
    logic        ack_sync;
    logic        load;
    logic        miso_q;
    logic [14:0] out_q;

    logic [1:0]  request_sync;
    logic [1:0]  request_seen_q;
    logic        write_event;
    logic        read_event;
    logic [15:0] rdata_q;
    logic        ack_toggle_q;
    logic        read_enable;
    logic        read_clk;

    // ------------------------------------------------------------------------
    // SCK domain
    // ------------------------------------------------------------------------

    // The bit logic is reset while CS_N is high, so no SCK edge is needed to
    // leave reset and the first transaction after rst_n is received whole.
    assign bit_rst_n = test_mode ? rst_n : (rst_n & ~cs_n);

    always_ff @(posedge sck or negedge bit_rst_n) begin
        if (!bit_rst_n) begin
            count_q <= '0;
            shift_q <= '0;
        end else begin
            shift_q <= {shift_q[13:0], mosi};
            if (count_q != 6'd32) begin
                count_q <= count_q + 6'd1;
            end
        end
    end

    // Held command fields
    // These change only at the 8th and 32nd bit and stay stable long after
    // each request toggles, so the core reads them as held data.
    always_ff @(posedge sck or negedge rst_n) begin
        if (!rst_n) begin
            read_q      <= 1'b0;
            addr_q      <= '0;
            wdata_q     <= '0;
            wr_toggle_q <= 1'b0;
            rd_toggle_q <= 1'b0;
        end else begin
            if (count_q == 6'd7) begin
                read_q <= shift_q[6];
                addr_q <= {shift_q[5:0], mosi};
            end
            if (count_q == 6'd7 && shift_q[6]) begin
                rd_toggle_q <= ~rd_toggle_q;
            end
            if (count_q == 6'd31 && !read_q) begin
                wdata_q     <= {shift_q, mosi};
                wr_toggle_q <= ~wr_toggle_q;
            end
        end
    end

    // Read data acknowledge
    frd_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_ack (
        .clk   (sck),
        .rst_n (rst_n),
        .d     (ack_toggle_q),
        .q     (ack_sync)
    );

    // MISO shifts on the falling edge. The data word is loaded after the
    // 16th rising edge, once the core has answered the read.
    assign load = (count_q == 6'd16) & read_q & (ack_sync == rd_toggle_q);

    always_ff @(negedge sck or negedge bit_rst_n) begin
        if (!bit_rst_n) begin
            miso_q <= 1'b0;
            out_q  <= '0;
        end else if (load) begin
            miso_q <= rdata_q[15];
            out_q  <= rdata_q[14:0];
        end else begin
            miso_q <= out_q[14];
            out_q  <= {out_q[13:0], 1'b0};
        end
    end

    assign miso = miso_q;

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    frd_sync2 #(
        .WIDTH       (2),
        .RESET_VALUE (1'b0)
    ) u_sync_request (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({rd_toggle_q, wr_toggle_q}),
        .q     (request_sync)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen_q <= '0;
        end else begin
            request_seen_q <= request_sync;
        end
    end

    assign write_event = request_sync[0] ^ request_seen_q[0];
    assign read_event  = request_sync[1] ^ request_seen_q[1];

    assign reg_write = write_event;
    assign reg_addr  = addr_q;
    assign reg_wdata = wdata_q;

    // Read data, held for the SCK domain
    assign read_enable = read_event | ~core_rst_n;

    frd_clkgate u_gate_read (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_mode),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rdata_q      <= '0;
            ack_toggle_q <= 1'b0;
        end else if (read_event) begin
            rdata_q      <= reg_rdata;
            ack_toggle_q <= ~ack_toggle_q;
        end
    end

endmodule

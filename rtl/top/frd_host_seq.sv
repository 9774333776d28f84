// ============================================================================
// frd_host_seq.sv : host access sequencer into the lane SRAM slots
// ============================================================================

module frd_host_seq (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             datapath_rst_n,
    input  logic             test_mode,
    input  logic             go,
    input  logic             we,
    input  logic [11:0]      addr,
    output logic             busy,
    output logic [47:0]      rdata,
    output logic [3:0]       host_req,
    output logic             host_we,
    output logic [1:0]       host_sel,
    output logic [7:0]       host_addr,
    input  logic [3:0]       host_ack,
    input  logic [3:0][47:0] host_rdata
);

    logic        busy_q;
    logic [1:0]  lane_q;
    logic        we_q;
    logic        done;
    logic        capture;
    logic        rdata_enable;
    logic        rdata_clk;
    logic [47:0] rdata_q;

    // Access
    // A go while busy or while the lanes are in reset is ignored. The lane
    // field is latched, and the other fields come straight from the
    // registers, which the host cannot rewrite within one access.
    assign done = busy_q & host_ack[lane_q];

    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            busy_q <= 1'b0;
            lane_q <= '0;
            we_q   <= 1'b0;
        end else if (go && !busy_q) begin
            busy_q <= 1'b1;
            lane_q <= addr[11:10];
            we_q   <= we;
        end else if (done) begin
            busy_q <= 1'b0;
        end
    end

    assign busy      = busy_q;
    assign host_req  = busy_q ? (4'b0001 << lane_q) : 4'b0000;
    assign host_we   = we_q;
    assign host_sel  = addr[9:8];
    assign host_addr = addr[7:0];

    // Read data, kept through a core reset like the other registers
    // The gate also opens during reset, so the reset branch runs on a clock
    // edge where the reset net never falls.
    assign capture      = done & ~we_q;
    assign rdata_enable = capture | ~rst_n;

    frd_clkgate u_gate_rdata (
        .clk         (clk),
        .enable      (rdata_enable),
        .test_enable (test_mode),
        .gclk        (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= '0;
        end else begin
            rdata_q <= host_rdata[lane_q];
        end
    end

    assign rdata = rdata_q;

endmodule

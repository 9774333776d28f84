# rtl/top/frd_rx_fifo.sv, top mutant 15: the second stage of u_sync_live
# (wr_ready) loses its reset.
122s/frd_sync2 #(/frd_sync2_open #(/
$a\
\
module frd_sync2_open #(\
    parameter int   WIDTH = 1,\
    parameter logic RESET_VALUE = 1'b0\
) (\
    input  logic             clk,\
    input  logic             rst_n,\
    input  logic [WIDTH-1:0] d,\
    output logic [WIDTH-1:0] q\
);\
\
    logic [WIDTH-1:0] stage1;\
\
    always_ff @(posedge clk or negedge rst_n) begin\
        if (!rst_n) begin\
            stage1 <= {WIDTH{RESET_VALUE}};\
        end else begin\
            stage1 <= d;\
        end\
    end\
\
    always_ff @(posedge clk) begin\
        q <= stage1;\
    end\
\
endmodule

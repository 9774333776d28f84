// ============================================================================
// sram_models.sv : lane SRAM models with the testbench's backdoor
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Image shared with the testbench
// ----------------------------------------------------------------------------

// The testbench may not reach into the design, so the SRAM models take the
// image from this package when the bench asks, and give theirs back. Each
// model finds its lane and table from its own instance name, which keeps
// u_laneN and u_sram_<table> in the RTL, in the flattened netlists and in
// the mutant builds alike.
package tamarin_frd_tb_sram;

    localparam int MACROS = 12;
    localparam int WORDS  = 256;

    logic [47:0]       image [0:MACROS*WORDS-1];
    event              request;
    int                loads = 0;
    int                dumps = 0;
    int                loaded = 0;
    int                dumped = 0;
    logic [MACROS-1:0] placed = '0;
    int                misplaced = 0;
    bit                judging = 1'b0;
    int                collisions = 0;

    function automatic bit contains(input string path, input string text);
        for (int n = 0; n + text.len() <= path.len(); n++)
            if (path.substr(n, n + text.len() - 1) == text)
                return 1'b1;
        return 1'b0;
    endfunction

    // lane * 3 + table (tone, track, coef), or -1
    function automatic int place(input string path);
        int lane;
        int table_index;
        int slot;
        lane = -1;
        for (int n = 0; n + 6 < path.len(); n++)
            if (path.substr(n, n + 5) == "u_lane" && path.getc(n + 6) >= "0" && path.getc(n + 6) <= "3")
                lane = (lane < 0) ? int'(path.getc(n + 6) - "0") : 4;
        table_index = contains(path, "u_sram_tone")  ? 0
                    : contains(path, "u_sram_track") ? 1
                    : contains(path, "u_sram_coef")  ? 2 : -1;
        slot = lane * 3 + table_index;
        if (lane < 0 || lane > 3 || table_index < 0 || placed[slot]) begin
            $display("ERROR: no SRAM image slot for %s", path);
            misplaced++;
            return -1;
        end
        placed[slot] = 1'b1;
        return slot;
    endfunction

endpackage

// ----------------------------------------------------------------------------
// Two-port 256x32
// ----------------------------------------------------------------------------

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    // Kit core, as the kit's functional view instantiates it
    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH (32),
        .P_ADDR_WIDTH (8)
    ) i_SRAM_2P_behavioral_bm_bist (.*);

    // Port collision
    // The macro has no collision handling, so a port A read of the word that
    // port B writes in the same cycle returns undefined data. The kit's ideal
    // core returns the old word instead, so the model counts every such cycle
    // once the bench has applied rst_n. This also holds in gate simulation
    // and in mutant builds, which have no RTL assertions.
    always @(posedge A_CLK) begin
        if (tamarin_frd_tb_sram::judging && A_MEN && A_REN && B_MEN && B_WEN && A_ADDR == B_ADDR) begin
            tamarin_frd_tb_sram::collisions++;
            if (tamarin_frd_tb_sram::collisions <= 5)
                $display("ERROR %.1f ns: %m reads and writes word %0d in one cycle", $realtime, A_ADDR);
        end
    end

    // Backdoor
    int slot = -1;
    int loads_seen = 0;
    int dumps_seen = 0;

    initial begin
        slot = tamarin_frd_tb_sram::place($sformatf("%m"));
        forever begin
            @(tamarin_frd_tb_sram::request);
            if (slot >= 0 && tamarin_frd_tb_sram::loads != loads_seen) begin
                for (int w = 0; w < tamarin_frd_tb_sram::WORDS; w++)
                    i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = tamarin_frd_tb_sram::image[slot * tamarin_frd_tb_sram::WORDS + w][31:0];
                tamarin_frd_tb_sram::loaded++;
            end
            if (slot >= 0 && tamarin_frd_tb_sram::dumps != dumps_seen) begin
                for (int w = 0; w < tamarin_frd_tb_sram::WORDS; w++)
                    tamarin_frd_tb_sram::image[slot * tamarin_frd_tb_sram::WORDS + w] = {16'd0, i_SRAM_2P_behavioral_bm_bist.mem_arr[w]};
                tamarin_frd_tb_sram::dumped++;
            end
            loads_seen = tamarin_frd_tb_sram::loads;
            dumps_seen = tamarin_frd_tb_sram::dumps;
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Single-port 256x48
// ----------------------------------------------------------------------------

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [47:0] A_DIN,
    input  wire        A_DLY,
    output wire [47:0] A_DOUT,
    input  wire [47:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [47:0] A_BIST_DIN,
    input  wire [47:0] A_BIST_BM
);

    // Kit core, as the kit's functional view instantiates it
    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH (48),
        .P_ADDR_WIDTH (8)
    ) i_SRAM_1P_behavioral_bm_bist (.*);

    // Backdoor
    int slot = -1;
    int loads_seen = 0;
    int dumps_seen = 0;

    initial begin
        slot = tamarin_frd_tb_sram::place($sformatf("%m"));
        forever begin
            @(tamarin_frd_tb_sram::request);
            if (slot >= 0 && tamarin_frd_tb_sram::loads != loads_seen) begin
                for (int w = 0; w < tamarin_frd_tb_sram::WORDS; w++)
                    i_SRAM_1P_behavioral_bm_bist.memory[w] = tamarin_frd_tb_sram::image[slot * tamarin_frd_tb_sram::WORDS + w];
                tamarin_frd_tb_sram::loaded++;
            end
            if (slot >= 0 && tamarin_frd_tb_sram::dumps != dumps_seen) begin
                for (int w = 0; w < tamarin_frd_tb_sram::WORDS; w++)
                    tamarin_frd_tb_sram::image[slot * tamarin_frd_tb_sram::WORDS + w] = i_SRAM_1P_behavioral_bm_bist.memory[w];
                tamarin_frd_tb_sram::dumped++;
            end
            loads_seen = tamarin_frd_tb_sram::loads;
            dumps_seen = tamarin_frd_tb_sram::dumps;
        end
    end

endmodule

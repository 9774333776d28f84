# ============================================================================
# common.sh : cell models and netlists for the simulation checks
# ============================================================================

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sim_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)

sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Standard cell and pad models from the typical Liberty views. Cells that
# Liberty gives no function (the clock gate) come from clock_gate.sv.
liberty_models() {
    yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
                 read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;
                 write_verilog -noattr $1"
}

# write_netlist ODB VERILOG LOG
write_netlist() {
    [ -f "$1" ] || { echo "missing database $1"; return 1; }
    NETLIST_ODB=$1 NETLIST_OUT=$2 openroad -no_init -no_splash -exit "$sim_dir/netlist.tcl" > "$3" 2>&1 \
        && [ -s "$2" ]
}

# bench_build OUT TOP FILES...
# The RTL bench as sign-off builds it, with every register and memory taking
# the start that a run asks for and every assertion live. The lane SRAMs are
# the testbench's own models around the kit's behavioural cores.
bench_build() {
    local out=$1 top=$2
    shift 2
    verilator --binary --timing --assert -j "${jobs:-4}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --x-initial unique --x-assign unique --top-module "$top" -Mdir "$out/obj" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        "$out/cells.v" "$sim_dir/clock_gate.sv" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sim_dir/../tb/sram_models.sv" "$@" > "$out/build.log" 2>&1 \
        || { grep "%Error" "$out/build.log" | head -10; return 1; }
}

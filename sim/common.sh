# ============================================================================
# common.sh : cell models, netlists and bench runs for the simulation checks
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

# icarus_chip OUT ROOT BENCH TITLE SHOWN PLUSARGS...
# Builds sim/BENCH_tb.sv in Icarus on the RTL that ROOT/design.json lists,
# runs it into OUT/BENCH.log and prints the log lines that match SHOWN.
# TITLE starts the bench's PASS and FAIL lines. A failure ends the script
# through the caller's verdict function.
icarus_chip() {
    local out root bench=$3 title=$4 shown=$5
    out=$(realpath -m "$1")
    root=$(realpath -m "$2")
    shift 5
    local log=$out/$bench.log
    rm -rf "$out"
    mkdir -p "$out"

    local files design models
    files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
        || verdict "FAIL (cannot read $root/design.json)" 1
    design=$(for file in $files; do echo "$root/$file"; done)
    models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
            $kit/sg13g2_io/verilog/sg13g2_io.v $sram_models"

    # The kit's cell models carry edge paths with ifnone that Icarus skips
    # with a warning; timing is not used here.
    local start=$SECONDS
    iverilog -g2012 -DFUNCTIONAL -I "$sim_dir" -s "${bench}_tb" -o "$out/$bench.vvp" \
        $design $models "$sim_dir/${bench}_tb.sv" > "$out/build.log" 2>&1 \
        || { grep -v "sorry:" "$out/build.log" | head -20; verdict "FAIL (Icarus build, see $out/build.log)" 1; }
    echo "build $((SECONDS - start)) s" > "$out/times.txt"

    start=$SECONDS
    timeout 300 vvp -n "$out/$bench.vvp" "$@" > "$log" 2>&1
    local status=$?
    echo "run $((SECONDS - start)) s" >> "$out/times.txt"

    # Assertions in the RTL see unknown state before reset, so only those
    # printed after the release count
    local late_errors
    late_errors=$(awk '/^reset released/ { on = 1 } on && /^ERROR/' "$log" | wc -l)
    grep "$shown" "$log" | head -30
    awk '/^reset released/ { on = 1 } on && /^ERROR/' "$log" | head -5

    if [ $status -eq 124 ]; then
        verdict "FAIL (time-out, see $log)" 1
    elif [ $status -ne 0 ]; then
        verdict "FAIL (simulator exit $status, see $log)" 1
    elif ! grep -q "^reset released" "$log"; then
        verdict "FAIL (no reset release, see $log)" 1
    elif [ "$late_errors" -ne 0 ]; then
        verdict "FAIL ($late_errors assertion errors after reset, see $log)" 1
    elif grep -q "^$title FAIL" "$log" || ! grep -q "^$title PASS" "$log"; then
        verdict "FAIL (see $log)" 1
    fi
}

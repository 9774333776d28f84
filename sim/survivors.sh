#!/usr/bin/env bash
# ============================================================================
# survivors.sh : mutant survivors simulated against the unchanged RTL
# ============================================================================
#
# survivors.sh lane|slice|bench OUT SED [PLUSARGS...]
#
# The first line of SED names the file that it changes.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

repo=$(dirname "$here")
mode=$1
out=$(realpath -m "$2")
changes=$(realpath "$3")
shift 3

verdict() {
    echo "survivors $mode $(basename "$changes" .sed): $1"
    exit "$2"
}

target=$(sed -n '1s/^# \([^ ,:]*\)[,:].*/\1/p' "$changes")
[ -n "$target" ] && [ -f "$repo/$target" ] || verdict "FAIL (no changed file named in $changes)" 1

json_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# Copy of FILES with the change applied and every frd_ name given the suffix
# _changed, so that the copy and the RTL build side by side
changed_copy() {
    mkdir -p "$out/changed"
    for file in "$@"; do
        cp "$repo/$file" "$out/changed/"
    done
    [ -f "$out/changed/$(basename "$target")" ] || verdict "FAIL ($target is not in this harness)" 1
    sed -i -f "$changes" "$out/changed/$(basename "$target")"
    cmp -s "$repo/$target" "$out/changed/$(basename "$target")" && verdict "FAIL ($changes changes nothing)" 1
    sed -i -E 's/\b(frd_[a-z0-9_]+)\b/\1_changed/g' "$out/changed/"*.sv
}

# build FOLDER TOP FILES...
build() {
    local folder=$1
    local top=$2
    shift 2
    local start=$SECONDS
    (cd "$repo" && verilator --binary --timing -j "${JOBS:-2}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --x-initial unique --x-assign unique --top-module "$top" -Mdir "$folder/obj" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "$@") > "$folder/build.log" 2>&1 \
        || { grep "%Error" "$folder/build.log" | head -5; verdict "FAIL (Verilator build, see $folder/build.log)" 1; }
    echo "build of $(basename "$folder") $((SECONDS - start)) s"
}

bench_srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             tb/sram_models.sv"

rm -rf "$out"
mkdir -p "$out/runs"
liberty_models "$out/cells.v" > "$out/models.log" 2>&1 || verdict "FAIL (cell models, see $out/models.log)" 1

case $mode in

# ----------------------------------------------------------------------------
# Lane miter
# ----------------------------------------------------------------------------

lane)
    lane=$(json_files "$repo/designs/frd_lane.json")
    changed_copy $lane
    # RTL checks stay live in the unchanged lane, to show that the inputs
    # are legal, and are only counted in the copy
    build "$out" lane_miter_tb --no-stop-fail "$out/cells.v" sim/clock_gate.sv $bench_srams $lane "$out"/changed/*.sv sim/lane_miter_tb.sv sim/lane_miter_probe.sv
    failed=0
    for seed in ${SEEDS:-1 2 3}; do
        log=$out/runs/seed$seed.log
        (cd "$repo" && timeout 600 "$out/obj/Vlane_miter_tb" +seed="$seed" +verilator+error+limit+100000) > "$log" 2>&1
        status=$?
        grep "^seed\|^changed\|^differences" "$log"
        legal=$(grep -c "Assertion failed in lane_miter_tb.u_lane0" "$log")
        copy=$(grep -c "Assertion failed in lane_miter_tb.u_lane1" "$log")
        [ "$copy" -gt 0 ] && echo "seed $seed: $copy RTL checks fired in the changed copy"
        if [ $status -ne 0 ] || ! grep -q "^differences" "$log"; then
            echo "seed $seed: no result (status $status, see $log)"
            failed=1
        elif [ "$legal" -gt 0 ]; then
            echo "seed $seed: $legal RTL checks fired in the unchanged lane, so the inputs were not legal"
            failed=1
        elif ! grep -q "^differences: 0 cycles.* collisions 0$" "$log"; then
            failed=1
        fi
    done
    [ $failed -eq 0 ] || verdict "FAIL (the lanes differ, or a run did not end)" 1
    verdict "PASS (identical outputs in every cycle)" 0
    ;;

# ----------------------------------------------------------------------------
# Clock mux slice
# ----------------------------------------------------------------------------

slice)
    changed_copy rtl/common/frd_sync2.sv rtl/top/frd_reset_sync.sv
    build "$out" clkmux_slice_tb "$out/cells.v" sim/clock_gate.sv rtl/common/frd_sync2.sv rtl/common/frd_clkgate.sv \
        rtl/common/frd_clk_mux2.sv rtl/common/frd_clk_or2.sv rtl/top/frd_reset_sync.sv rtl/top/frd_clkmux.sv \
        rtl/top/frd_test_clocks.sv "$out"/changed/*.sv sim/clkmux_slice_tb.sv
    failed=0
    for seed in ${SEEDS:-1 2 3}; do
        log=$out/runs/seed$seed.log
        (cd "$repo" && timeout 600 "$out/obj/Vclkmux_slice_tb" +seed="$seed") > "$log" 2>&1
        status=$?
        grep "^seed\|^changed\|^differences" "$log"
        if [ $status -ne 0 ] || ! grep -q "^differences" "$log"; then
            echo "seed $seed: no result (status $status, see $log)"
            failed=1
        elif ! grep -q "^differences: 0 episodes" "$log"; then
            failed=1
        fi
    done
    [ $failed -eq 0 ] || verdict "FAIL (the core clocks differ, or a run did not end)" 1
    verdict "PASS (identical core clock and plan)" 0
    ;;

# ----------------------------------------------------------------------------
# Chip bench
# ----------------------------------------------------------------------------

# Built without assertions, as the mutant check builds its mutants, so that
# only the bench's own checks judge. The unchanged build in OUT/../base gives
# the pin digests. With PINS=free a changed digest is only listed, for a
# change whose pins differ where the interface leaves the timing free.
bench)
    base=$(dirname "$out")/base
    design=$(json_files "$repo/design.json")
    runs=("$@")
    if [ ${#runs[@]} -eq 0 ]; then
        mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$repo/design.json")
    fi
    period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$repo/design.json")

    mkdir -p "$out/root"
    cp -r "$repo/design.json" "$repo/rtl" "$out/root/"
    sed -i -f "$changes" "$out/root/$target"
    cmp -s "$repo/$target" "$out/root/$target" && verdict "FAIL ($changes changes nothing)" 1
    build "$out" tamarin_frd_tb --no-assert "$out/cells.v" sim/clock_gate.sv $bench_srams \
        $(for file in $design; do echo "$out/root/$file"; done) tb/tamarin_frd_tb.sv

    # The unchanged build, shared by every case until a source changes
    if [ ! -x "$base/obj/Vtamarin_frd_tb" ] \
       || [ -n "$(cd "$repo" && find tb rtl design.json -newer "$base/obj/Vtamarin_frd_tb" | head -1)" ]; then
        rm -rf "$base"
        mkdir -p "$base/runs"
        build "$base" tamarin_frd_tb --no-assert "$out/cells.v" sim/clock_gate.sv $bench_srams $design tb/tamarin_frd_tb.sv
    fi

    failed=0
    differed=0
    for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
        for build in "$base" "$out"; do
            log=$build/runs/$name.log
            [ -f "$log" ] && [ "$build" = "$base" ] && continue
            (cd "$repo" && timeout 300 "$build/obj/Vtamarin_frd_tb" $plusargs +period_ns="$period") > "$log" 2>&1
        done
        good=$(grep "^pin digest" "$base/runs/$name.log")
        seen=$(grep "^pin digest" "$out/runs/$name.log")
        grep "^ERROR" "$out/runs/$name.log" | head -4
        grep "^BENCH FAIL" "$out/runs/$name.log"
        if ! grep -q "^BENCH PASS$" "$base/runs/$name.log"; then
            echo "$name: the unchanged build fails (see $base/runs/$name.log)"
            failed=1
        elif ! grep -q "^BENCH PASS$" "$out/runs/$name.log"; then
            echo "$name: bench fails (see $out/runs/$name.log)"
            failed=1
        elif [ -z "$seen" ]; then
            echo "$name: no pin digest (see $out/runs/$name.log)"
            failed=1
        elif [ "$seen" != "$good" ]; then
            echo "$name: passed, $seen, unchanged build $good"
            differed=$((differed + 1))
            [ "${PINS:-same}" = free ] || failed=1
        else
            echo "$name: passed, $seen as unchanged"
        fi
    done
    [ $failed -eq 0 ] || verdict "FAIL (a run fails or its pins differ)" 1
    [ $differed -eq 0 ] || verdict "PASS (${#runs[@]} runs pass, pins differ in $differed)" 0
    verdict "PASS (${#runs[@]} runs, identical pins)" 0
    ;;

*)
    verdict "FAIL (unknown mode $mode)" 1
    ;;
esac

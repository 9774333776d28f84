#!/usr/bin/env bash
# ============================================================================
# tx_stable.sh : top bench with the TX launch edge check bound in
# ============================================================================
#
# tx_stable.sh OUT [ROOT]
#
# ROOT holds design.json and the RTL it lists (default: this checkout), so
# the check can be run on a damaged copy. RUNS lists the bench runs, each
# as its plusargs, separated by commas.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

repo=$(dirname "$here")
out=$(realpath -m "$1")
root=$(realpath -m "${2:-$repo}")
jobs=${JOBS:-4}
runs=${RUNS:-+test=gaps +plan=a +seed=2,+test=gaps +plan=b +seed=3}

rm -rf "$out"
mkdir -p "$out/runs"

verdict() {
    echo "tx-stable: $1"
    exit "$2"
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
    || verdict "FAIL (cannot read $root/design.json)" 1
design=$(for file in $files; do echo "$root/$file"; done)
period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json") \
    || verdict "FAIL (no clock period in $root/design.json)" 1

liberty_models "$out/cells.v" > "$out/models.log" 2>&1 \
    || verdict "FAIL (cell models, see $out/models.log)" 1

start=$SECONDS
bench_build "$out" tamarin_frd_tb $design "$repo/tb/tamarin_frd_tb.sv" "$repo/tb/frd_tx_stable.sv" \
    || verdict "FAIL (Verilator build, see $out/build.log)" 1
echo "build $((SECONDS - start)) s" > "$out/times.txt"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run counts only when the bench passes and the check saw launch edges
# with input changes between them
failed=0
count=0
IFS=, read -r -a plusargs_list <<< "$runs"
for plusargs in "${plusargs_list[@]}"; do
    name=$(echo $plusargs | sed 's/^+//; s/ +/,/g')
    log=$out/runs/$name.log
    count=$((count + 1))
    start=$SECONDS
    (cd "$repo" && timeout 300 "$out/obj/Vtamarin_frd_tb" $plusargs +period_ns="$period" \
        +verilator+error+limit+10) > "$log" 2>&1 < /dev/null
    status=$?
    echo "run $name $((SECONDS - start)) s" >> "$out/times.txt"

    grep -h "frd_tx_stable\|^BENCH\|FIGURE loop_latency\|worst loop latency" "$log" | head -12
    checked=$(sed -n 's/^frd_tx_stable: \([0-9]*\) launch edges checked, \([0-9]*\) input changes$/\1 \2/p' "$log")
    if [ $status -eq 124 ]; then
        result="time-out"
    elif grep -q "Assertion failed\|%Error" "$log"; then
        result="assertion failed"
    elif [ $status -ne 0 ]; then
        result="simulator exit $status"
    elif ! grep -q "^BENCH PASS$" "$log"; then
        result="bench failed"
    elif [ -z "$checked" ] || [ "${checked% *}" -eq 0 ] || [ "${checked#* }" -eq 0 ]; then
        result="no launch edge or no input change checked"
    else
        echo "$name: passed"
        continue
    fi
    echo "$name: $result (see $log)"
    failed=$((failed + 1))
done

[ $count -gt 0 ] || verdict "FAIL (no runs)" 1
[ $failed -eq 0 ] || verdict "FAIL ($failed of $count runs)" 1
verdict "PASS ($count runs, u_tx_out inputs stable at every launch edge)" 0

#!/usr/bin/env bash
# ============================================================================
# random_start.sh : RTL bench runs from random register starts
# ============================================================================
#
# random_start.sh OUT [ROOT]
#
# ROOT holds design.json and the RTL, for a run on a damaged copy. The bench
# and its cases are always the checkout's own.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

repo=$(dirname "$here")
out=$(realpath -m "$1")
root=$(realpath -m "${2:-$repo}")
seeds=${SEEDS:-1 17 19 28}
jobs=${JOBS:-2}

rm -rf "$out/runs"
mkdir -p "$out/runs"

verdict() {
    echo "rtl-random: $1"
    exit "$2"
}

[ -n "$seeds" ] || verdict "FAIL (no seeds)" 1

# ----------------------------------------------------------------------------
# Design and bench
# ----------------------------------------------------------------------------

# Each bench run of design.json, with the first clock's period added last as
# sign-off's bench does
python3 - "$root/design.json" "$repo" "$out" > "$out/design.log" 2>&1 <<'EOF' \
    || verdict "FAIL (cannot read $root/design.json, see $out/design.log)" 1
import json
import os
import sys

design_json, repo, out = sys.argv[1:4]
design = json.load(open(design_json))
root = os.path.dirname(design_json)
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
if not bench["plusargs"]:
    sys.exit("no bench runs")

with open(os.path.join(out, "design.txt"), "w") as listing:
    for name in design["files"]:
        listing.write(os.path.join(root, name) + "\n")
with open(os.path.join(out, "bench.txt"), "w") as listing:
    for name in bench["files"]:
        listing.write(os.path.join(repo, name) + "\n")
with open(os.path.join(out, "top.txt"), "w") as listing:
    listing.write(bench["top"] + "\n")
with open(os.path.join(out, "plusargs.txt"), "w") as listing:
    for plusargs in bench["plusargs"]:
        listing.write(f"{plusargs} +period_ns={period}\n")
EOF

bench_top=$(cat "$out/top.txt")
design=$(cat "$out/design.txt" "$out/bench.txt")

liberty_models "$out/cells.v" > "$out/models.log" 2>&1 \
    || verdict "FAIL (cell models, see $out/models.log)" 1

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

start=$SECONDS
bench_build "$out" "$bench_top" $design \
    || verdict "FAIL (Verilator build, see $out/build.log)" 1
echo "build $((SECONDS - start)) s" > "$out/times.txt"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_name() {
    echo "$1" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g'
}

run_bench() {
    local seed=$1 plusargs=$2
    local log
    log=$out/runs/$(run_name "$plusargs").seed$seed.log
    local command="timeout ${RUN_SECONDS:-300} $out/obj/V$bench_top $plusargs \
+verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+100"
    echo "cd $repo && $command" > "$log.cmd"
    (cd "$repo" && $command) > "$log" 2>&1 < /dev/null
    echo $? > "$log.status"
}

start=$SECONDS
running=0
for seed in $seeds; do
    while IFS= read -r plusargs; do
        run_bench "$seed" "$plusargs" &
        running=$((running + 1))
        if [ $running -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
    done < "$out/plusargs.txt"
done
wait
echo "runs $((SECONDS - start)) s" >> "$out/times.txt"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A run passes only when the simulator ends by itself after BENCH PASS, with
# no assertion or other error on the way.
total=0
failed=0
for seed in $seeds; do
    while IFS= read -r plusargs; do
        name=$(run_name "$plusargs")
        log=$out/runs/$name.seed$seed.log
        status=$(cat "$log.status" 2>/dev/null || echo missing)
        total=$((total + 1))
        grep -h "Assertion failed\|%Error\|^BENCH FAIL" "$log" 2>/dev/null | sort -u | head -5
        if [ "$status" = 124 ]; then
            result="time-out"
        elif [ "$status" != 0 ]; then
            result="simulator exit $status"
        elif grep -q "Assertion failed\|%Error\|^BENCH FAIL" "$log"; then
            result="failed"
        elif ! grep -q "^BENCH PASS$" "$log" || ! grep -q "Verilog \$finish" "$log"; then
            result="no end marker"
        else
            echo "seed $seed $name: passed"
            continue
        fi
        echo "seed $seed $name: $result (see $log)"
        failed=$((failed + 1))
    done < "$out/plusargs.txt"
done

cat "$out/times.txt"
[ $total -gt 0 ] || verdict "FAIL (no runs)" 1
[ $failed -eq 0 ] || verdict "FAIL ($failed of $total runs, seeds $seeds)" 1
verdict "PASS ($total runs, seeds $seeds)" 0

#!/usr/bin/env bash
# ============================================================================
# gate_check.sh : release 1.2 load counts and gate-open check
# ============================================================================
#
# gate_check.sh OUT [ROOT]
#
# ROOT holds design.json and the RTL, for a run on a damaged copy. The bench,
# its cases and the check files are always the checkout's own. STARTS lists
# the register starts of every run: zeros, ones, seedN (random) or heldN
# (random, with every reset synchronizer asserted so that no reset falls).

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

repo=$(dirname "$here")
out=$(realpath -m "$1")
root=$(realpath -m "${2:-$repo}")
jobs=${JOBS:-4}
starts=${STARTS:-zeros ones held1 held2 held3}

rm -rf "$out/runs"
mkdir -p "$out/runs"

verdict() {
    echo "gate-check: $1"
    exit "$2"
}

# ----------------------------------------------------------------------------
# Design and bench
# ----------------------------------------------------------------------------

# Every bench run of design.json unless RUNS names some, with the first
# clock's period added last as sign-off's bench does
python3 - "$root/design.json" "$repo" "$out" "${RUNS:-}" > "$out/design.log" 2>&1 <<'EOF' \
    || verdict "FAIL (cannot read $root/design.json, see $out/design.log)" 1
import json
import os
import sys

design_json, repo, out, only = sys.argv[1:5]
design = json.load(open(design_json))
root = os.path.dirname(design_json)
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
runs = bench["plusargs"]
if only:
    wanted = only.split(",")
    runs = [plusargs for plusargs in runs if plusargs.split()[0][len("+test="):] in wanted]
    missing = set(wanted) - {plusargs.split()[0][len("+test="):] for plusargs in runs}
    if missing:
        sys.exit(f"no bench run for {sorted(missing)}")
if not runs:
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
    for plusargs in runs:
        listing.write(f"{plusargs} +period_ns={period}\n")
EOF

bench_top=$(cat "$out/top.txt")
design=$(cat "$out/design.txt" "$out/bench.txt")

liberty_models "$out/cells.v" > "$out/models.log" 2>&1 \
    || verdict "FAIL (cell models, see $out/models.log)" 1

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# As rtl-random builds the bench, with the two bound check modules added.
# Every register and memory takes the start that the run asks for.
checks="$repo/tb/frd_load_count.sv $repo/tb/frd_gate_check.sv $repo/tb/frd_reset_start.sv"
begin=$SECONDS
bench_build "$out" "$bench_top" $design $checks \
    || verdict "FAIL (Verilator build, see $out/build.log)" 1
echo "build $((SECONDS - begin)) s" > "$out/times.txt"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_name() {
    echo "$1" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g'
}

start_plusargs() {
    case $1 in
        zeros)  echo "+verilator+rand+reset+0" ;;
        ones)   echo "+verilator+rand+reset+1" ;;
        seed*)  echo "+verilator+rand+reset+2 +verilator+seed+${1#seed}" ;;
        held*)  echo "+verilator+rand+reset+2 +verilator+seed+${1#held} +reset_held_start" ;;
        *)      return 1 ;;
    esac
}

for start in $starts; do
    start_plusargs "$start" > /dev/null || verdict "FAIL (unknown start $start)" 2
    mkdir -p "$out/runs/$start"
done

run_bench() {
    local start=$1 plusargs=$2
    local log
    log=$out/runs/$start/$(run_name "$plusargs").log
    local command="timeout ${RUN_SECONDS:-300} $out/obj/V$bench_top $plusargs $(start_plusargs "$start") +verilator+error+limit+100"
    echo "cd $repo && $command" > "$log.cmd"
    (cd "$repo" && $command) > "$log" 2>&1 < /dev/null
    echo $? > "$log.status"
}

begin=$SECONDS
running=0
for start in $starts; do
    while IFS= read -r plusargs; do
        run_bench "$start" "$plusargs" &
        running=$((running + 1))
        if [ $running -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
    done < "$out/plusargs.txt"
done
wait
echo "runs $((SECONDS - begin)) s" >> "$out/times.txt"
cat "$out/times.txt"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A bench run counts only when it ends by itself after BENCH PASS, and every
# gate's rows are judged over all runs together
logs=()
failed=0
for start in $starts; do
    while IFS= read -r plusargs; do
        name=$(run_name "$plusargs")
        log=$out/runs/$start/$name.log
        logs+=("$log")
        status=$(cat "$log.status" 2>/dev/null || echo missing)
        if [ "$status" = 124 ]; then
            result="time-out"
        elif [ "$status" != 0 ]; then
            result="simulator exit $status"
        elif grep -q "Assertion failed\|%Error\|^BENCH FAIL" "$log"; then
            result="bench failed"
        elif ! grep -q "^BENCH PASS$" "$log" || ! grep -q "Verilog \$finish" "$log"; then
            result="no end marker"
        else
            echo "bench $name from $start: passed"
            continue
        fi
        grep -h "Assertion failed\|%Error\|^BENCH FAIL" "$log" | sort -u | head -3
        echo "bench $name from $start: $result (see $log)"
        failed=$((failed + 1))
    done < "$out/plusargs.txt"
done

workload=$out/runs/$(echo $starts | cut -d" " -f1)/test=workload.log
if [ -f "$workload" ]; then
    python3 "$here/load_count.py" "$workload" "$out/load_count.txt" \
        || verdict "FAIL (load table, see $workload)" 1
    echo "load table: $out/load_count.txt"
fi

python3 "$here/gate_report.py" "$out/gate_report.txt" "${logs[@]}"
gates=$?
cat "$out/gate_report.txt"

[ $failed -eq 0 ] || verdict "FAIL ($failed of ${#logs[@]} bench runs failed, starts $starts)" 1
[ $gates -eq 0 ] || verdict "FAIL (gate check, see $out/gate_report.txt)" 1
verdict "PASS (${#logs[@]} bench runs, starts $starts)" 0

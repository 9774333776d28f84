#!/usr/bin/env bash
# ============================================================================
# sram_power.sh : workload SRAM port states and phase times
# ============================================================================
#
# sram_power.sh OUT
#
# The windows come from the committed power window configurations, or from
# SRAM_WINDOWS ("NAME:FROM_NS:TO_NS ...") when those are being made.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

repo=$(dirname "$here")
out=$(realpath -m "$1")
jobs=${JOBS:-4}

verdict() {
    echo "sram-power sim: $1"
    exit "$2"
}

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Design, bench and windows
# ----------------------------------------------------------------------------

python3 - "$repo" "$out" > "$out/design.log" 2>&1 <<'EOF' \
    || verdict "FAIL (design or windows, see $out/design.log)" 1
import json
import os
import sys
import tomllib

repo, out = sys.argv[1:3]
design = json.load(open(os.path.join(repo, "design.json")))
bench = design["bench"]
workload = [plusargs for plusargs in bench["plusargs"] if plusargs.split()[0] == "+test=workload"]
if len(workload) != 1:
    sys.exit("design.json has no single +test=workload run")

windows = os.environ.get("SRAM_WINDOWS", "").split()
if not windows:
    for name in ("frames", "readback"):
        path = os.path.join(repo, "signoff", f"frd_lane.power_{name}.toml")
        power = tomllib.load(open(path, "rb"))["power"]
        windows.append(f"{name}:{power['from_ns']}:{power['to_ns']}")
if len(windows) > 2:
    sys.exit(f"at most two windows: {windows}")

plusargs = workload[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
plusargs += [f"+sram_window{n + 1}={window}" for n, window in enumerate(windows)]
open(os.path.join(out, "plusargs.txt"), "w").write(" ".join(plusargs) + "\n")
open(os.path.join(out, "top.txt"), "w").write(bench["top"] + "\n")
with open(os.path.join(out, "files.txt"), "w") as listing:
    for name in design["files"] + bench["files"]:
        listing.write(os.path.join(repo, name) + "\n")
EOF

bench_top=$(cat "$out/top.txt")
files=$(cat "$out/files.txt")

liberty_models "$out/cells.v" > "$out/models.log" 2>&1 \
    || verdict "FAIL (cell models, see $out/models.log)" 1

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# As gate_check.sh builds the bench, with the SRAM and phase monitors bound in
begin=$SECONDS
bench_build "$out" "$bench_top" $files "$repo/tb/frd_sram_count.sv" \
    || verdict "FAIL (Verilator build, see $out/build.log)" 1
echo "build $((SECONDS - begin)) s"

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------

# The log takes its name only once the run has passed, so that make never
# takes a failed run for a finished one
begin=$SECONDS
log=$out/workload.run
command="timeout ${RUN_SECONDS:-300} $out/obj/V$bench_top $(cat "$out/plusargs.txt") +verilator+rand+reset+0"
echo "cd $repo && $command" > "$log.cmd"
(cd "$repo" && $command) > "$log" 2>&1 < /dev/null
status=$?
echo "run $((SECONDS - begin)) s"

[ $status -eq 0 ] || verdict "FAIL (simulator exit $status, see $log)" 1
if grep -q "Assertion failed\|%Error\|^BENCH FAIL\|SRAM_COUNT_ERROR" "$log"; then
    grep -h "Assertion failed\|%Error\|^BENCH FAIL\|SRAM_COUNT_ERROR" "$log" | sort -u | head -3
    verdict "FAIL (bench failed, see $log)" 1
fi
grep -q "^BENCH PASS$" "$log" && grep -q "^SRAM_PHASE|run|" "$log" \
    || verdict "FAIL (no end marker, see $log)" 1
grep "^SRAM_PHASE" "$log"
mv "$log" "$out/workload.log"
verdict "PASS ($out/workload.log)" 0

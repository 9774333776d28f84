#!/usr/bin/env bash
# ============================================================================
# held_start.sh : held-reset bench runs on the chip netlists
# ============================================================================
#
# held_start.sh OUT
#
# The netlists are written from TOP_ODB and LANE_ODB (default: the final
# databases), or taken as they stand from TOP_NETLIST and LANE_NETLIST.
# STARTS lists the register starts of every run: heldN (random, with every
# reset synchronizer flop starting asserted), seedN, zeros or ones.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

repo=$(dirname "$here")
out=$(realpath -m "$1")
jobs=${JOBS:-4}
starts=${STARTS:-held1 held2 held3}
results=$repo/build
top_odb=${TOP_ODB:-$results/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base/6_final.odb}
lane_odb=${LANE_ODB:-$results/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/6_final.odb}

rm -rf "$out/runs"
mkdir -p "$out/runs"
: > "$out/times.txt"

verdict() {
    echo "sim-held-netlist: $1"
    exit "$2"
}

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# Every bench run of design.json unless RUNS names some, with the first
# clock's period added last as sign-off's bench does
python3 - "$repo/design.json" "$out" "${RUNS:-}" > "$out/design.log" 2>&1 <<'EOF' \
    || verdict "FAIL (cannot read $repo/design.json, see $out/design.log)" 1
import json
import os
import re
import sys

design_json, out, only = sys.argv[1:4]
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

with open(os.path.join(out, "bench.txt"), "w") as listing:
    for name in bench["files"]:
        listing.write(os.path.join(root, name) + "\n")
with open(os.path.join(out, "top.txt"), "w") as listing:
    listing.write(bench["top"] + "\n")
with open(os.path.join(out, "plusargs.txt"), "w") as listing:
    for plusargs in runs:
        listing.write(f"{plusargs} +period_ns={period}\n")

# Reset synchronizer instances of the chip top, by name from the RTL
synchronizers = []
for name in design["files"]:
    text = open(os.path.join(root, name)).read()
    synchronizers += re.findall(r"^\s*frd_reset_sync\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text, re.M)
if not synchronizers:
    sys.exit("no frd_reset_sync instance in the RTL")
with open(os.path.join(out, "synchronizers.txt"), "w") as listing:
    listing.write("\n".join(synchronizers) + "\n")
EOF

bench_top=$(cat "$out/top.txt")

# ----------------------------------------------------------------------------
# Netlists and models
# ----------------------------------------------------------------------------

begin=$SECONDS
if [ -n "${TOP_NETLIST:-}" ]; then
    [ -s "$TOP_NETLIST" ] || verdict "FAIL (no top netlist $TOP_NETLIST)" 1
    top_netlist=$(realpath "$TOP_NETLIST")
    echo "top $top_netlist" > "$out/design.txt"
else
    top_netlist=$out/tamarin_frd.v
    write_netlist "$top_odb" "$top_netlist" "$out/netlist_top.log" \
        || verdict "FAIL (top netlist from $top_odb, see $out/netlist_top.log)" 1
    echo "top $top_odb" > "$out/design.txt"
fi
if [ -n "${LANE_NETLIST:-}" ]; then
    [ -s "$LANE_NETLIST" ] || verdict "FAIL (no lane netlist $LANE_NETLIST)" 1
    lane_netlist=$(realpath "$LANE_NETLIST")
    echo "lane $lane_netlist" >> "$out/design.txt"
else
    lane_netlist=$out/frd_lane.v
    write_netlist "$lane_odb" "$lane_netlist" "$out/netlist_lane.log" \
        || verdict "FAIL (lane netlist from $lane_odb, see $out/netlist_lane.log)" 1
    echo "lane $lane_odb" >> "$out/design.txt"
fi

liberty_models "$out/liberty_cells.v" > "$out/models.log" 2>&1 \
    || verdict "FAIL (cell models, see $out/models.log)" 1
echo "netlists $((SECONDS - begin)) s" >> "$out/times.txt"

# Every reset tree net starts at a random value, and Verilator takes its
# settling at time zero as an edge, which resets some registers behind
# closed gates. A run-time copy of the cell models ignores the events of
# every asynchronous flop at time zero of a held run for that reason.
{
    printf "package frd_held_start_pkg;\n    bit quiet = 1'b0;\nendpackage\n\n"
    awk '{ print }
         /^  always @\(posedge CLK, / { print "    if (frd_held_start_pkg::quiet) ;"; print "    else" }' "$out/liberty_cells.v"
} > "$out/cells.v"
asynchronous=$(grep -c "^  always @(posedge CLK, " "$out/liberty_cells.v")
[ "$asynchronous" -gt 0 ] && [ "$(grep -c "frd_held_start_pkg::quiet" "$out/cells.v")" -eq "$asynchronous" ] \
    || verdict "FAIL (asynchronous flops of $out/liberty_cells.v not all guarded, see $out/cells.v)" 1

# ----------------------------------------------------------------------------
# Held start
# ----------------------------------------------------------------------------

# Both flops of every synchronizer are found by name in the top netlist, and
# each register of their cell models takes the value that the cell's own
# reset gives it. The deposit runs after Verilator's random start, and the
# cells' time-zero events are ignored until 1 ps.
python3 - "$out/liberty_cells.v" "$top_netlist" "$out/synchronizers.txt" "$out/held_start.sv" \
    > "$out/held.txt" 2>&1 <<'EOF' || { cat "$out/held.txt"; verdict "FAIL (held start, see $out/held.txt)" 1; }
import re
import sys

cells_v, netlist, listing, held_sv = sys.argv[1:5]

# Reset value of each register in each sequential cell model
cells = set()
sequential = set()
resets = {}
for module, body in re.findall(r"^module (\w+)\(.*?\);(.*?)^endmodule", open(cells_v).read(), re.M | re.S):
    cells.add(module)
    registers = re.findall(r"^\s*reg (\w+);", body, re.M)
    values = dict(re.findall(r"^\s*if \(\w+\) (\w+) <= 1'[bh]([01]);", body, re.M))
    if registers:
        sequential.add(module)
    if registers and set(values) == set(registers):
        resets[module] = values

synchronizers = open(listing).read().split()
found = {name: {} for name in synchronizers}
instance = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s+\(", re.M)
for cell, name in instance.findall(open(netlist).read()):
    match = re.match(r"(\w+)\.u_sync\.(stage1|q)(\$\S*|\[\d+\]\S*)?$", name)
    if not match or match.group(1) not in found:
        continue
    if cell not in cells:
        sys.exit(f"{name}: no model of cell {cell} in {cells_v}")
    if cell not in sequential:
        continue
    if cell not in resets:
        sys.exit(f"{name}: cell {cell} has registers without a reset value")
    found[match.group(1)].setdefault(match.group(2), []).append((name, cell))

deposits = []
for synchronizer in synchronizers:
    for stage in ("stage1", "q"):
        flops = found[synchronizer].get(stage, [])
        if len(flops) != 1:
            sys.exit(f"{synchronizer}.u_sync.{stage}: {len(flops)} flops in {netlist}, 1 expected")
        name, cell = flops[0]
        values = resets[cell]
        print(f"{name:44s} {cell:18s} " + " ".join(f"{reg}={value}" for reg, value in sorted(values.items())))
        for reg, value in sorted(values.items()):
            deposits.append(f"            \\{name} .{reg} = 1'b{value};")

with open(held_sv, "w") as module:
    module.write(f"""// ============================================================================
// held_start.sv : generated by sim/held_start.sh, do not edit
// ============================================================================

`timescale 1ns/1ps

// Reset synchronizer flops of {netlist} held asserted from power-up
module frd_held_start;

    initial begin
        if ($test$plusargs("reset_held_start")) begin
{chr(10).join(deposits)}
            frd_held_start_pkg::quiet = 1'b1;
            $display("held start: {2 * len(synchronizers)} synchronizer flops asserted");
            #0.001;
            frd_held_start_pkg::quiet = 1'b0;
        end
    end

endmodule

bind tamarin_frd frd_held_start u_held_start ();
""")
EOF
cat "$out/held.txt"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

begin=$SECONDS
bench_build "$out" "$bench_top" "$top_netlist" "$lane_netlist" $(cat "$out/bench.txt") "$out/held_start.sv" \
    || verdict "FAIL (Verilator build, see $out/build.log)" 1
echo "build $((SECONDS - begin)) s" >> "$out/times.txt"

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

# A run counts only when it ends by itself after BENCH PASS. A held run must
# also show that the deposit was made.
total=0
failed=0
for start in $starts; do
    while IFS= read -r plusargs; do
        name=$(run_name "$plusargs")
        log=$out/runs/$start/$name.log
        total=$((total + 1))
        status=$(cat "$log.status" 2>/dev/null || echo missing)
        if [ "$status" = 124 ]; then
            result="time-out"
        elif [ "$status" != 0 ]; then
            result="simulator exit $status"
        elif grep -q "Assertion failed\|%Error\|^BENCH FAIL" "$log"; then
            result="bench failed"
        elif ! grep -q "^BENCH PASS$" "$log" || ! grep -q "Verilog \$finish" "$log"; then
            result="no end marker"
        elif [ "${start#held}" != "$start" ] && ! grep -q "^held start: .* synchronizer flops asserted" "$log"; then
            result="no held start"
        else
            echo "bench $name from $start: passed"
            continue
        fi
        grep -h "Assertion failed\|%Error\|^BENCH FAIL\|^ERROR" "$log" | sort -u | head -3
        echo "bench $name from $start: $result (see $log)"
        failed=$((failed + 1))
    done < "$out/plusargs.txt"
done

[ $failed -eq 0 ] || verdict "FAIL ($failed of $total bench runs failed, starts $starts)" 1
verdict "PASS ($total bench runs, starts $starts)" 0

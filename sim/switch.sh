#!/usr/bin/env bash
# ============================================================================
# switch.sh : zero-delay plan-switch simulation of the chip netlists
# ============================================================================
#
# switch.sh OUT netlist|rtl [ROOT]
#
# The netlists are written from TOP_ODB and LANE_ODB (default: the placed
# databases). ROOT holds design.json and the RTL for a run on rtl. Each of
# SEEDS gives its own case of 20 switches, and the figures are the worst.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

out=$(realpath -m "$1")
view=$2
root=$(realpath -m "${3:-$(dirname "$here")}")
seeds=${SEEDS:-1 2 3}
results=$root/build
top_odb=${TOP_ODB:-$results/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base/3_place.odb}
lane_odb=${LANE_ODB:-$results/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/3_place.odb}

mkdir -p "$out"
rm -f "$out"/switch_seed*.log

verdict() {
    echo "sim-switch ($view): $1"
    exit "$2"
}

# ----------------------------------------------------------------------------
# Case, models and design
# ----------------------------------------------------------------------------

for seed in $seeds; do
    python3 "$here/switch_case.py" "$out/case$seed" --seed "$seed" > "$out/case.log" 2>&1 \
        || verdict "FAIL (case generation, see $out/case.log)" 1
done
liberty_models "$out/cells.v" > "$out/models.log" 2>&1 \
    || verdict "FAIL (cell models, see $out/models.log)" 1

defines=""
case $view in
    netlist)
        write_netlist "$top_odb" "$out/tamarin_frd.v" "$out/netlist_top.log" \
            || verdict "FAIL (top netlist from $top_odb, see $out/netlist_top.log)" 1
        write_netlist "$lane_odb" "$out/frd_lane.v" "$out/netlist_lane.log" \
            || verdict "FAIL (lane netlist from $lane_odb, see $out/netlist_lane.log)" 1
        core_net=$(sed -n 's/^core clock net: //p' "$out/netlist_top.log")
        [ -n "$core_net" ] || verdict "FAIL (no u_clkmux.u_or.u_cell in $top_odb)" 1
        case $core_net in
            *[.\[\]]*) core_net="\\$core_net " ;;
        esac
        design="$out/tamarin_frd.v $out/frd_lane.v"
        defines="-DNETLIST"
        echo "top $top_odb" > "$out/design.txt"
        echo "lane $lane_odb" >> "$out/design.txt"
        ;;
    rtl)
        files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
            || verdict "FAIL (cannot read $root/design.json)" 1
        design=$(for file in $files; do echo "$root/$file"; done)
        core_net=core_clk
        echo "rtl $root" > "$out/design.txt"
        ;;
    *)
        verdict "FAIL (view must be netlist or rtl)" 2
        ;;
esac

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start=$SECONDS
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines \
    "+define+CORE_CLOCK=dut.$core_net" --top-module switch_tb -Mdir "$out/obj" \
    "$out/cells.v" "$here/clock_gate.sv" $sram_models $design "$here/switch_tb.sv" \
    > "$out/build.log" 2>&1 \
    || { grep "%Error" "$out/build.log" | head -10; verdict "FAIL (Verilator build, see $out/build.log)" 1; }
echo "build $((SECONDS - start)) s" >> "$out/design.txt"

failed=0
for seed in $seeds; do
    log=$out/switch_seed$seed.log
    start=$SECONDS
    (cd "$root" && timeout 1800 "$out/obj/Vswitch_tb" "+case=$out/case$seed" "+seed=$seed") > "$log" 2>&1
    status=$?
    echo "run seed $seed $((SECONDS - start)) s" >> "$out/design.txt"
    grep "^FAIL\|%Error\|Assertion failed" "$log" | head -10
    if [ $status -eq 124 ]; then
        echo "seed $seed: time-out"
    elif [ $status -ne 0 ]; then
        echo "seed $seed: simulator exit $status"
    elif grep -q "%Error\|Assertion failed\|^FAIL\|^SWITCH FAIL" "$log" || ! grep -q "^SWITCH PASS" "$log"; then
        echo "seed $seed: failed"
    else
        echo "seed $seed: passed"
        continue
    fi
    failed=$((failed + 1))
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Worst figure over the seeds: the least of each minimum, the most of the rest
cat "$out"/switch_seed*.log | awk '
    /^FIGURE/ {
        name = $2; value = $3 + 0
        if (!(name in worst)) { worst[name] = value; order[++count] = name }
        else if (name ~ /_min_/ && value < worst[name]) worst[name] = value
        else if (name !~ /_min_/ && value > worst[name]) worst[name] = value
    }
    END { for (n = 1; n <= count; n++) printf "FIGURE %s %s\n", order[n], worst[order[n]] }' > "$out/figures.txt"
cat "$out/figures.txt"

total=$(echo $seeds | wc -w)
[ "$(grep -c "switch_count" "$out/figures.txt")" -eq 1 ] || verdict "FAIL (no figures, see $out)" 1
[ $failed -eq 0 ] || verdict "FAIL ($failed of $total seeds, see $out/switch_seed*.log)" 1
verdict "PASS ($total seeds of 20 switches)" 0

#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : four-state reset simulation of the chip in Icarus
# ============================================================================
#
# fourstate.sh OUT rtl|netlist [ROOT]
#
# ROOT holds design.json and the RTL it lists (default: this checkout), so
# the check can be run on a damaged copy. The netlists are written from
# TOP_ODB and LANE_ODB (default: the placed databases).

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

out=$(realpath -m "$1")
view=$2
root=$(realpath -m "${3:-$(dirname "$here")}")
seed=${SEED:-1}
results=$root/build
top_odb=${TOP_ODB:-$results/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base/3_place.odb}
lane_odb=${LANE_ODB:-$results/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/3_place.odb}

mkdir -p "$out"
log=$out/fourstate.log
: > "$log"

verdict() {
    echo "sim-fourstate ($view): $1"
    exit "$2"
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

case $view in
    rtl)
        files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
            || verdict "FAIL (cannot read $root/design.json)" 1
        design=$(for file in $files; do echo "$root/$file"; done)
        cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        ;;
    netlist)
        write_netlist "$top_odb" "$out/tamarin_frd.v" "$out/netlist_top.log" \
            || verdict "FAIL (top netlist from $top_odb, see $out/netlist_top.log)" 1
        write_netlist "$lane_odb" "$out/frd_lane.v" "$out/netlist_lane.log" \
            || verdict "FAIL (lane netlist from $lane_odb, see $out/netlist_lane.log)" 1
        design="$out/tamarin_frd.v $out/frd_lane.v"

        # With zero delay a flop behind more clock buffers than its driver
        # would see the driver's new value. A run-time copy of the kit's
        # models gives every flop and latch output 50 ps.
        cells=$out/sg13g2_stdcell_q_delay.v
        awk '/^module / { sequential = ($2 ~ /^sg13g2_(s?df|dl[lh])/) }
             sequential && /^[ \t]*buf \(Q, / { sub(/buf \(/, "buf #(0.05) (") }
             { print }' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
        grep -q "buf #(0.05) (Q" "$cells" || verdict "FAIL (no flop output found in the kit's models)" 1
        ;;
    *)
        verdict "FAIL (view must be rtl or netlist)" 2
        ;;
esac

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $cells $kit/sg13g2_io/verilog/sg13g2_io.v $sram_models"

# The kit's cell models carry edge paths with ifnone that Icarus skips
# with a warning; timing is not used here.
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
    $design $models "$here/fourstate_tb.sv" > "$out/build.log" 2>&1 \
    || { grep -v "sorry:" "$out/build.log" | head -20; verdict "FAIL (Icarus build, see $out/build.log)" 1; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$SECONDS
(cd "$root" && timeout 1200 vvp -n "$out/fourstate.vvp" "+seed=$seed") > "$log" 2>&1
status=$?
echo "run time $((SECONDS - start)) s" >> "$log"
[ $status -eq 124 ] && verdict "FAIL (time-out, see $log)" 1

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Assertions in the RTL see unknown state before reset, so only those
# printed after the reset has acted count.
late_errors=$(awk '/^reset acted/ { on = 1 } on && /^ERROR/' "$log" | wc -l)
grep "^FAIL" "$log" | head -20
awk '/^reset acted/ { on = 1 } on && /^ERROR/' "$log" | head -10
grep "^FIGURE" "$log"

if [ $status -ne 0 ]; then
    verdict "FAIL (simulator exit $status, see $log)" 1
elif ! grep -q "^reset acted" "$log"; then
    verdict "FAIL (reset never acted, see $log)" 1
elif [ "$late_errors" -ne 0 ]; then
    verdict "FAIL ($late_errors assertion errors after reset, see $log)" 1
elif grep -q "^FOURSTATE FAIL\|^FAIL" "$log" || ! grep -q "^FOURSTATE PASS" "$log"; then
    verdict "FAIL (see $log)" 1
fi
verdict "PASS" 0

#!/usr/bin/env bash
# ============================================================================
# scan.sh : scan shift simulation of the lane or the chip netlist
# ============================================================================
#
# scan.sh OUT lane|chip
#
# The netlists are written from LANE_ODB and TOP_ODB (default: the placed
# databases). Chains are traced in the databases first, and each must then
# pass a random pattern after exactly its traced length.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

out=$(realpath -m "$1")
level=$2
root=$(dirname "$here")
results=$root/build
lane_odb=${LANE_ODB:-$results/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/3_place.odb}
top_odb=${TOP_ODB:-$results/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base/3_place.odb}

mkdir -p "$out"
log=$out/scan.log
: > "$log"

verdict() {
    echo "sim-scan-$level: $1"
    exit "$2"
}

# trace ODB LOG INPUTS [BLOCKS CLOCK TX_STAGE]
trace() {
    [ -f "$1" ] || { echo "missing database $1" > "$2"; return 1; }
    SCAN_ODB=$1 SCAN_INPUTS=$3 SCAN_BLOCKS=${4:-} SCAN_CLOCK=${5:-clk} SCAN_TX_STAGE=${6:-0} \
        openroad -no_init -no_splash -exit "$here/scan_chains.tcl" > "$2" 2>&1 \
        && grep -q "^scan flops" "$2"
}

# ----------------------------------------------------------------------------
# Chains in the databases
# ----------------------------------------------------------------------------

lane_inputs=$(for chain in 0 1 2 3; do printf 'scan_in[%d] ' $chain; done)
trace "$lane_odb" "$out/chains_lane.txt" "$lane_inputs" \
    || verdict "FAIL (lane chains not traced, see $out/chains_lane.txt)" 1
grep "^chain\|^scan flops\|^spare" "$out/chains_lane.txt"

# A lane chain must end on its own scan_out, and hold every scan flop
lane_mismatch=$(awk '/^chain scan_in/ { n = $2; gsub(/[^0-9]/, "", n); if ($NF != "scan_out[" n "]") print }' "$out/chains_lane.txt" | wc -l)
read lane_total lane_chained lane_broken lane_spares lane_untied \
    < <(awk '/^scan flops/ { print $3, $5, $7, $9, $11 }' "$out/chains_lane.txt")
[ "$lane_broken" = 0 ] && [ "$lane_mismatch" = 0 ] && [ "$(grep -c '^chain scan_in' "$out/chains_lane.txt")" = 4 ] \
    || verdict "FAIL (lane chains broken or misrouted, see $out/chains_lane.txt)" 1
[ "$lane_total" = "$lane_chained" ] \
    || verdict "FAIL ($((lane_total - lane_chained)) lane scan flops outside every chain)" 1

# Spare registers are off the chains (a chain through one is broken above)
# and every input of theirs is tied.
[ -n "$lane_spares" ] && [ "$lane_spares" -gt 0 ] \
    || verdict "FAIL (no lane spare registers, see $out/chains_lane.txt)" 1
[ "$lane_untied" = 0 ] \
    || verdict "FAIL ($lane_untied lane spare register inputs not tied)" 1

lane_lengths=($(awk '/^chain scan_in/ { print $4 }' "$out/chains_lane.txt"))
lane_inverted=($(awk '/^chain scan_in/ { print $6 }' "$out/chains_lane.txt"))

plusargs="+chains=4"
for chain in 0 1 2 3; do
    plusargs="$plusargs +length$chain=${lane_lengths[$chain]} +inverted$chain=${lane_inverted[$chain]}"
done

if [ "$level" = chip ]; then
    blocks=""
    for lane in 0 1 2 3; do
        for chain in 0 1 2 3; do
            blocks="$blocks u_lane$lane/scan_in[$chain] ${lane_lengths[$chain]}"
        done
    done
    top_inputs=$(for chain in $(seq 0 19); do printf 'rx_data[%d] ' $chain; done)
    trace "$top_odb" "$out/chains_top.txt" "$top_inputs" "$blocks" clk_a 1 \
        || verdict "FAIL (chip chains not traced, see $out/chains_top.txt)" 1
    grep "^chain\|^scan flops\|^spare" "$out/chains_top.txt"
    [ "$(grep -c '^chain rx_data' "$out/chains_top.txt")" = 20 ] \
        || verdict "FAIL (chip chains broken, see $out/chains_top.txt)" 1
    read top_total top_chained top_broken top_spares top_untied \
        < <(awk '/^scan flops/ { print $3, $5, $7, $9, $11 }' "$out/chains_top.txt")
    [ "$top_broken" = 0 ] || verdict "FAIL (chip chains broken, see $out/chains_top.txt)" 1
    [ -n "$top_spares" ] && [ "$top_spares" -gt 0 ] \
        || verdict "FAIL (no top spare registers, see $out/chains_top.txt)" 1
    [ "$top_untied" = 0 ] \
        || verdict "FAIL ($top_untied top spare register inputs not tied)" 1

    # The TX registers that carry the lanes' chains take scan_out through
    # their data inputs and are not stitched themselves.
    plusargs="+chains=20"
    chain=0
    for shifts in $(awk '/^chain rx_data/ { print $4 }' "$out/chains_top.txt"); do
        inverted=$(awk -v input="rx_data[$chain]" '$2 == input { print $6 }' "$out/chains_top.txt")
        plusargs="$plusargs +length$chain=$shifts +inverted$chain=$inverted"
        chain=$((chain + 1))
    done
    own_chains=$(awk '/^chain rx_data/ && $8 > 0' "$out/chains_top.txt" | wc -l)
    [ "$own_chains" = 4 ] || verdict "FAIL ($own_chains of the top's four chains hold scan flops)" 1
    [ "$((top_total - top_chained))" -le 16 ] \
        || verdict "FAIL ($((top_total - top_chained - 16)) top scan flops outside every chain)" 1
elif [ "$level" != lane ]; then
    verdict "FAIL (level must be lane or chip)" 2
fi

# ----------------------------------------------------------------------------
# Netlists, build and run
# ----------------------------------------------------------------------------

liberty_models "$out/cells.v" > "$out/models.log" 2>&1 \
    || verdict "FAIL (cell models, see $out/models.log)" 1
write_netlist "$lane_odb" "$out/frd_lane.v" "$out/netlist_lane.log" \
    || verdict "FAIL (lane netlist from $lane_odb, see $out/netlist_lane.log)" 1
design="$out/frd_lane.v"
defines=""
if [ "$level" = chip ]; then
    write_netlist "$top_odb" "$out/tamarin_frd.v" "$out/netlist_top.log" \
        || verdict "FAIL (top netlist from $top_odb, see $out/netlist_top.log)" 1
    design="$out/tamarin_frd.v $design"
    defines="-DCHIP"
fi

start=$SECONDS
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines \
    --top-module scan_tb -Mdir "$out/obj" \
    "$out/cells.v" "$here/clock_gate.sv" $sram_models $design "$here/scan_tb.sv" \
    > "$out/build.log" 2>&1 \
    || { grep "%Error" "$out/build.log" | head -10; verdict "FAIL (Verilator build, see $out/build.log)" 1; }
echo "build $((SECONDS - start)) s" > "$out/times.txt"

start=$SECONDS
timeout 600 "$out/obj/Vscan_tb" $plusargs > "$log" 2>&1
status=$?
echo "run $((SECONDS - start)) s" >> "$out/times.txt"
[ $status -eq 124 ] && verdict "FAIL (time-out, see $log)" 1

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep "^chain\|^FIGURE" "$log"
if [ $status -ne 0 ]; then
    verdict "FAIL (simulator exit $status, see $log)" 1
elif grep -q "%Error\|^SCAN FAIL" "$log" || ! grep -q "^SCAN PASS" "$log"; then
    verdict "FAIL (see $log)" 1
fi
verdict "PASS" 0

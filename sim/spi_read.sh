#!/usr/bin/env bash
# ============================================================================
# spi_read.sh : SPI register reads of the chip RTL in Icarus
# ============================================================================
#
# spi_read.sh OUT [ROOT]
#
# ROOT holds design.json and the RTL it lists (default: this checkout), so
# the check can be run on a damaged copy. SEED sets the clock phases.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

out=$(realpath -m "$1")
root=$(realpath -m "${2:-$(dirname "$here")}")
seed=${SEED:-1}

rm -rf "$out"
mkdir -p "$out"
log=$out/spi_read.log

verdict() {
    echo "spi-read: $1"
    exit "$2"
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
    || verdict "FAIL (cannot read $root/design.json)" 1
design=$(for file in $files; do echo "$root/$file"; done)
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_io/verilog/sg13g2_io.v $sram_models"

# The kit's cell models carry edge paths with ifnone that Icarus skips
# with a warning; timing is not used here.
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -s spi_read_tb -o "$out/spi_read.vvp" \
    $design $models "$here/spi_read_tb.sv" > "$out/build.log" 2>&1 \
    || { grep -v "sorry:" "$out/build.log" | head -20; verdict "FAIL (Icarus build, see $out/build.log)" 1; }
echo "build $((SECONDS - start)) s" > "$out/times.txt"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$SECONDS
timeout 300 vvp -n "$out/spi_read.vvp" "+seed=$seed" > "$log" 2>&1
status=$?
echo "run $((SECONDS - start)) s" >> "$out/times.txt"

# Assertions in the RTL see unknown state before reset, so only those
# printed after the release count
late_errors=$(awk '/^reset released/ { on = 1 } on && /^ERROR/' "$log" | wc -l)
grep "^read \|^channel \|^FAIL\|^SPI READ" "$log" | head -30
awk '/^reset released/ { on = 1 } on && /^ERROR/' "$log" | head -5

if [ $status -eq 124 ]; then
    verdict "FAIL (time-out, see $log)" 1
elif [ $status -ne 0 ]; then
    verdict "FAIL (simulator exit $status, see $log)" 1
elif ! grep -q "^reset released" "$log"; then
    verdict "FAIL (no reset release, see $log)" 1
elif [ "$late_errors" -ne 0 ]; then
    verdict "FAIL ($late_errors assertion errors after reset, see $log)" 1
elif grep -q "^SPI READ FAIL" "$log" || ! grep -q "^SPI READ PASS" "$log"; then
    verdict "FAIL (see $log)" 1
fi
verdict "PASS (seed $seed)" 0

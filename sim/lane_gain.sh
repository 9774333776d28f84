#!/usr/bin/env bash
# ============================================================================
# lane_gain.sh : lane GAIN write against a sample in flight
# ============================================================================
#
# lane_gain.sh OUT SHARE [ROOT]
#
# ROOT holds designs/frd_lane.json and the RTL it lists (default: this
# checkout), so the check can be run on a damaged copy.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

repo=$(dirname "$here")
out=$(realpath -m "$1")
share=$2
root=$(realpath -m "${3:-$repo}")
jobs=${JOBS:-4}

rm -rf "$out"
mkdir -p "$out"
log=$out/lane_gain.log

verdict() {
    echo "lane-gain (SHARE $share): $1"
    exit "$2"
}

case $share in
    4|5|6|7|8) ;;
    *) verdict "FAIL (SHARE must be 4 to 8)" 2 ;;
esac

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

# Channel 3 with eta_i = eta_q = 0x7f and a1 = b1 = 0. RAMP_STEP 0x1400
# puts the first frame at table step 5, where both the ramp cosine and sine
# are large, so that kh moves a1 and b1 far enough to tell the two apart.
ramp_step=1400
gain_old=101b
gain_new=e0f7
coef_start=7f7f00000000
sample=7ff7ff
other_sample=000000

python3 - "$repo/model" $ramp_step $gain_old $gain_new $coef_start $sample $other_sample \
    > "$out/case.txt" 2> "$out/case.log" <<'EOF' || verdict "FAIL (reference model, see $out/case.log)" 1
import sys

sys.path.insert(0, sys.argv[1])
import frd_model as model

ramp_step, gain_old, gain_new, coef, sample, other = (int(text, 16) for text in sys.argv[2:])
channel = 3

for name, gain in (("word_old", gain_old), ("word_new", gain_new)):
    lane = model.Lane()
    lane.host_write(model.SEL_REGS, 0, ramp_step)
    lane.host_write(model.SEL_REGS, 1, gain)
    lane.host_write(model.SEL_COEF, channel, coef)
    for c in range(channel + 1):
        lane.visit(c, sample if c == channel else other, False)
    print(f"+{name}={lane.host_read(model.SEL_COEF, channel):012x}")
EOF

plusargs="+ramp_step=$ramp_step +gain_old=$gain_old +gain_new=$gain_new +coef_start=$coef_start"
plusargs="$plusargs +sample=$sample +other_sample=$other_sample $(tr '\n' ' ' < "$out/case.txt")"
echo "$plusargs" > "$out/plusargs.txt"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$root/designs/frd_lane.json") || verdict "FAIL (cannot read $root/designs/frd_lane.json)" 1
design=$(for file in $files; do echo "$root/$file"; done)

liberty_models "$out/cells.v" > "$out/models.log" 2>&1 \
    || verdict "FAIL (cell models, see $out/models.log)" 1

start=$SECONDS
bench_build "$out" frd_lane_gain_tb -GSHARE="$share" $design "$repo/tb/frd_lane_gain_tb.sv" \
    || verdict "FAIL (Verilator build, see $out/build.log)" 1
echo "build $((SECONDS - start)) s" > "$out/times.txt"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$SECONDS
(cd "$repo" && timeout 120 "$out/obj/Vfrd_lane_gain_tb" $plusargs) > "$log" 2>&1 < /dev/null
status=$?
echo "run $((SECONDS - start)) s" >> "$out/times.txt"

grep "^SHARE\|^FAIL\|Assertion failed\|%Error" "$log" | head -30

if [ $status -eq 124 ]; then
    verdict "FAIL (time-out, see $log)" 1
elif [ $status -ne 0 ]; then
    verdict "FAIL (simulator exit $status, see $log)" 1
elif grep -q "Assertion failed\|%Error\|^ERROR" "$log"; then
    verdict "FAIL (assertion or error, see $log)" 1
elif ! grep -q "^LANE GAIN PASS" "$log"; then
    verdict "FAIL (see $log)" 1
fi
verdict "PASS ($(grep -c "^SHARE" "$log") GAIN write positions, a1 and b1 with one kh in each)" 0

#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh : kit antenna deck with drivers counted per layer
# ============================================================================
#
# antenna_strict.sh OUT GDS [TOP]
#
# ANTENNA_THREADS (4) and ANTENNA_TIMEOUT (7200 s) set the run.

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$(realpath -m "$1")
gds=$(realpath -m "$2")
top=${3:-tamarin_frd}
threads=${ANTENNA_THREADS:-4}
limit=${ANTENNA_TIMEOUT:-7200}
python=${PYTHON_EXE:-python3}

verdict() {
    echo "antenna-strict: $1"
    exit "$2"
}

rm -rf "$out"
mkdir -p "$out"
log=$out/antenna.log
report=$out/antenna.lyrdb
export TMPDIR=/tmp TERM=xterm

command -v klayout > /dev/null || verdict "FAIL (no klayout on PATH)" 1
[ -f "$gds" ] || verdict "FAIL (no GDS at $gds)" 1
[ -n "${PDK_ROOT:-}" ] || verdict "FAIL (PDK_ROOT is not set)" 1
D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$D/antenna.drc" ] || verdict "FAIL (no antenna deck in $D)" 1

# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------

# The kit's deck takes a gate as protected when its net holds a diode or a
# driver anywhere, even one that only a higher metal joins. This copy counts
# the metal of each layer only while no diode or driver is joined up to that
# layer. It is made here from the installed kit and never kept.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc >"$out/strict.drc"

# Stop when a kit release no longer takes every edit
grep -q "put('has_diode', 0)" "$out/strict.drc" \
    && grep -q '{ "d" => diode, var =>' "$out/strict.drc" \
    && grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' "$out/strict.drc" \
    && grep -q "^script_dir = '$D'" "$out/strict.drc" \
    || verdict "FAIL (the kit's antenna deck no longer takes the strict edits, see $out/strict.drc)" 1

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The deck resolves a relative report path against the GDS's folder, so
# every path is absolute.
start=$SECONDS
timeout "$limit" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$report" -rd threads="$threads" > "$log" 2>&1
status=$?
echo "klayout $((SECONDS - start)) s, $threads threads" > "$out/times.txt"

if [ $status -eq 124 ]; then
    verdict "FAIL (klayout time-out after $limit s, see $log)" 1
elif [ $status -ne 0 ]; then
    tail -5 "$log"
    verdict "FAIL (klayout exit $status, see $log)" 1
elif [ ! -s "$report" ]; then
    verdict "FAIL (no report at $report, see $log)" 1
fi

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

needed=(Ant.a Ant.c Ant.g Ant.h Ant.i)
for metal in Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2; do
    needed+=("Ant.b_$metal" "Ant.e_$metal")
done
for via in Via1 Via2 Via3 Via4 TopVia1 TopVia2; do
    needed+=("Ant.d_$via" "Ant.f_$via")
done

"$python" "$here/lyrdb_markers.py" "$report" "$top" $(printf -- "--need %s " "${needed[@]}") \
    --list "$out/markers.txt" --layout "$gds" > "$out/markers.log" 2>&1
status=$?
cat "$out/markers.log"
summary=$(sed -n 's/^markers \([0-9]*\) in \([0-9]*\) rules at \([0-9]*\) places$/\1 markers in \2 rules on \3 gate shapes/p' \
    "$out/markers.log")

if [ $status -eq 0 ] && [ -n "$summary" ]; then
    verdict "PASS (no marker on $top, $(basename "$gds"))" 0
elif [ $status -eq 1 ] && [ -n "$summary" ]; then
    verdict "FAIL ($summary, see $out/markers.txt)" 1
fi
verdict "FAIL (report not read, see $out/markers.log)" 1

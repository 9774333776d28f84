#!/usr/bin/env bash
# ============================================================================
# drc_recommended.sh : kit's recommended TopMetal2 rule on a GDS
# ============================================================================
#
# drc_recommended.sh OUT GDS [TOP]
#
# DRC_THREADS (4) and DRC_TIMEOUT (3600 s) set the run.

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$(realpath -m "$1")
gds=$(realpath -m "$2")
top=${3:-tamarin_frd}
threads=${DRC_THREADS:-4}
limit=${DRC_TIMEOUT:-3600}
python=${PYTHON_EXE:-python3}

verdict() {
    echo "drc-recommended: $1"
    exit "$2"
}

rm -rf "$out"
mkdir -p "$out/run"
log=$out/drc.log
export TMPDIR=/tmp TERM=xterm

command -v klayout > /dev/null || verdict "FAIL (no klayout on PATH)" 1
"$python" -c "import klayout.db" 2> /dev/null || verdict "FAIL ($python has no klayout module)" 1
[ -f "$gds" ] || verdict "FAIL (no GDS at $gds)" 1
[ -n "${PDK_ROOT:-}" ] || verdict "FAIL (PDK_ROOT is not set)" 1
tech=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
rules=$tech/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
for file in "$tech/tech/drc/run_drc.py" "$tech/tech/drc/rule_decks/beol/5_25_topmetal2.drc" "$rules"; do
    [ -f "$file" ] || verdict "FAIL (no $file)" 1
done

# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------

# The kit's TM2.bR measures TopMetal2 against its lines of 5 um and over,
# and KLayout's separation check reports nothing between two such wide
# lines, which is where the rule matters most (the power straps). The copy
# made here for each run also takes the space between wide lines alone.
# The other tables with recommended rules are left out: the chip draws no
# MIM and no npn, and Pad.fR marks every kit bond pad where it meets its
# I/O cell.
kit=$out/kit
mkdir -p "$kit"
cp -r "$tech/tech/drc/run_drc.py" "$tech/tech/drc/ihp-sg13g2.drc" "$tech/tech/drc/rule_decks" "$kit/"
sed -i 's/^\( *tm2_br_l = topmetal2_drw\.sep(tm2_br_l2, \(.*\))\)$/\1.join(tm2_br_l2.isolated(\2))/' \
    "$kit/rule_decks/beol/5_25_topmetal2.drc"
grep -q "tm2_br_l = topmetal2_drw.sep(.*).join(tm2_br_l2.isolated(tm2_br_value.um, " \
    "$kit/rule_decks/beol/5_25_topmetal2.drc" \
    || verdict "FAIL (the kit's TM2.bR no longer takes the edit, see $kit/rule_decks/beol/5_25_topmetal2.drc)" 1

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# A table alone leaves out density, the extra rules and antennas, and
# recommended rules are on unless --no_recommended is given.
start=$SECONDS
timeout "$limit" "$python" "$kit/run_drc.py" --path="$gds" --topcell="$top" --table=topmetal2 \
    --drc_json="$rules" --run_dir="$out/run" --mp=1 --density_thr="$threads" > "$log" 2>&1
status=$?
echo "run_drc.py $((SECONDS - start)) s, $threads threads" > "$out/times.txt"

report=$out/run/$(basename "${gds%.gds}")_${top}_topmetal2.lyrdb
if [ $status -eq 124 ]; then
    verdict "FAIL (run_drc.py time-out after $limit s, see $log)" 1
elif ! grep -q "Executing rule TM2.bR" "$log" \
     || ! grep -q "KLayout DRC run for tables 'topmetal2' completed" "$log"; then
    tail -5 "$log"
    verdict "FAIL (the deck did not finish, run_drc.py exit $status, see $log)" 1
elif [ ! -s "$report" ]; then
    verdict "FAIL (no report at $report, see $log)" 1
fi

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

"$python" "$here/lyrdb_markers.py" "$report" "$top" --need TM2.bR \
    --show 5 --list "$out/markers.txt" --layout "$gds" > "$out/markers.log" 2>&1
status=$?
cat "$out/markers.log"
counts=$(sed -n 's/^\([^ ]*\): \([0-9]*\) markers*$/\1 \2/p' "$out/markers.log" | paste -s -d, - | sed 's/,/, /g')
summary=$(sed -n 's/^markers \([0-9]*\) in .*/\1/p' "$out/markers.log")

if [ $status -eq 0 ] && [ -n "$summary" ]; then
    verdict "PASS (no TopMetal2 marker on $top, $(basename "$gds"))" 0
elif [ $status -eq 1 ] && [ -n "$summary" ]; then
    verdict "FAIL ($summary markers: $counts, see $out/markers.txt)" 1
fi
verdict "FAIL (report not read, see $out/markers.log)" 1

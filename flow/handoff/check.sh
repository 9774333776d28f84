#!/usr/bin/env bash
# ============================================================================
# check.sh : read every hand-off view back in the tool that uses it
# ============================================================================
#
# check.sh HANDOFF_FOLDER

set -uo pipefail

out=$1
work=${HANDOFF_WORK:?}
signoff=${HANDOFF_SIGNOFF:?}
lane_views=${LANE_VIEWS:?}
parts=${PARTS:-files netlist lane chip}
cases=${CASES:-func_a:slow func_a:typ func_a:fast func_b:slow func_b:typ func_b:fast shift:slow shift:typ shift:fast}
logs=$work/check/$(basename "$out")

declare -A corner_names=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

rm -rf "$logs"
mkdir -p "$logs"
status=0

# One session, its log, and a verdict line that must say PASS
run() {
    local name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
    local result=$?
    if [ $result -ne 0 ] || ! grep -q "verdict PASS" "$logs/$name.log"; then
        grep -q "verdict" "$logs/$name.log" || echo "$name did not finish (exit $result), see $logs/$name.log" >> "$logs/$name.log"
        status=1
    fi
}

# ----------------------------------------------------------------------------
# Files, LEF and GDS
# ----------------------------------------------------------------------------

if [[ " $parts " == *" files "* ]]; then
    run files "$PYTHON_EXE" flow/handoff/check_files.py --handoff "$out" --signoff "$signoff"
fi

# ----------------------------------------------------------------------------
# Timing views, one mode and corner a session
# ----------------------------------------------------------------------------

for case in $cases; do
    mode=${case%:*}
    corner=${case#*:}
    full=${corner_names[$corner]:?unknown corner $corner}
    common=(MODE=$mode CORNER=$corner)

    # Netlists, parasitics and constraints reproduce sign-off's timing
    if [[ " $parts " == *" netlist "* ]]; then
        run "frd_lane_${mode}_$corner" env "${common[@]}" LEVEL=frd_lane TOLERANCE_NS=$NETLIST_TOLERANCE_NS \
            NETLIST="$out/verilog/frd_lane.v" SPEF="$out/spef/frd_lane_$full.spef" SDC="$out/sdc/frd_lane_$mode.sdc" \
            SIGNOFF_TSV="$signoff/frd_lane/timing/$mode/$full/sta.tsv" DETAIL="$logs/frd_lane_${mode}_$corner.tsv" \
            openroad -no_init -exit flow/handoff/netlist_check.tcl
        run "tamarin_frd_${mode}_$corner" env "${common[@]}" LEVEL=tamarin_frd TOLERANCE_NS=$NETLIST_TOLERANCE_NS \
            LANE_LEF="$out/lef/frd_lane.lef" LANE_VIEW="$lane_views/frd_lane_$corner.lib" \
            NETLIST="$out/verilog/tamarin_frd.v" SPEF="$out/spef/tamarin_frd_$full.spef" SDC="$out/sdc/tamarin_frd_$mode.sdc" \
            SIGNOFF_TSV="$signoff/tamarin_frd/timing/$mode/$full/sta.tsv" DETAIL="$logs/tamarin_frd_${mode}_$corner.tsv" \
            openroad -no_init -exit flow/handoff/netlist_check.tcl
    fi

    # The lane's view in the chip, in place of the view that sign-off read
    if [[ " $parts " == *" lane "* ]]; then
        run "frd_lane_view_${mode}_$corner" env "${common[@]}" LEVEL=tamarin_frd LABEL=frd_lane.lib \
            TOLERANCE_NS=$LANE_TOLERANCE_NS LANE_LEF="$out/lef/frd_lane.lef" LANE_VIEW="$out/lib/frd_lane_${mode}_$full.lib" \
            NETLIST="$out/verilog/tamarin_frd.v" SPEF="$out/spef/tamarin_frd_$full.spef" SDC="$out/sdc/tamarin_frd_$mode.sdc" \
            SIGNOFF_TSV="$signoff/tamarin_frd/timing/$mode/$full/sta.tsv" DETAIL="$logs/frd_lane_view_${mode}_$corner.tsv" \
            openroad -no_init -exit flow/handoff/netlist_check.tcl
    fi

    # The chip's view on a board, against its netlist
    if [[ " $parts " == *" chip "* ]]; then
        run "tamarin_frd_view_${mode}_$corner" env "${common[@]}" TOLERANCE_NS=$VIEW_TOLERANCE_NS \
            VIEW="$out/lib/tamarin_frd_${mode}_$full.lib" CHIP_LEF="$out/lef/tamarin_frd.lef" NETLIST="$out/verilog/tamarin_frd.v" \
            SDC="$out/sdc/tamarin_frd_$mode.sdc" REFERENCE="$work/reference/tamarin_frd_${mode}_$full.tsv" \
            SIGNOFF_TSV="$signoff/tamarin_frd/timing/$mode/$full/sta.tsv" WORK="$logs" \
            openroad -no_init -exit flow/handoff/chip_view_check.tcl
    fi
done

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# A damaged copy links to the good folder's files, this record too
rm -f "$out/READBACK.txt"
{
    echo "Read-back of $out, $(date -u '+%Y-%m-%d %H:%M UTC'), logs in $logs"
    echo "Tolerances: netlist $NETLIST_TOLERANCE_NS ns, lane view $LANE_TOLERANCE_NS ns, chip view $VIEW_TOLERANCE_NS ns"
    grep -h -E "^(files |frd_lane|tamarin_frd)|did not finish" "$logs"/*.log
} > "$out/READBACK.txt"
grep -h -E " FAIL |verdict|did not finish" "$logs"/*.log
echo "check: $(grep -c "verdict PASS" "$out/READBACK.txt") sessions passed, $(grep -c -E "verdict FAIL|did not finish" "$out/READBACK.txt") failed, record in $out/READBACK.txt"
exit $status

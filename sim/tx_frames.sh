#!/usr/bin/env bash
# ============================================================================
# tx_frames.sh : four-state frame run of the chip RTL in Icarus
# ============================================================================
#
# tx_frames.sh OUT [ROOT]
#
# ROOT holds design.json and the RTL it lists (default: this checkout), so
# the check can be run on a damaged copy. FRAMES and SEED set the case.

set -u

here=$(cd "$(dirname "$0")" && pwd)
. "$here/common.sh"

verdict() {
    echo "tx-frames: $1"
    exit "$2"
}

frames=${FRAMES:-16}
seed=${SEED:-1}
icarus_chip "$1" "${2:-$(dirname "$here")}" tx_frames "TX FRAMES" "^FAIL\|^tx_frame pulses" \
    "+seed=$seed" "+frames=$frames"
verdict "PASS ($frames frames, seed $seed)" 0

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

verdict() {
    echo "spi-read: $1"
    exit "$2"
}

seed=${SEED:-1}
icarus_chip "$1" "${2:-$(dirname "$here")}" spi_read "SPI READ" "^read \|^channel \|^FAIL\|^SPI READ" \
    "+seed=$seed"
verdict "PASS (seed $seed)" 0

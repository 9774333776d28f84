#!/bin/sh
# =============================================================================
# cell_count.sh : lane cell counts from the synthesis statistics
# =============================================================================

# The floorplan removes the buffers that ABC leaves (REMOVE_ABC_BUFFERS), so
# they are counted apart from the lane's own cells. Exact areas follow in the
# floorplan log, once scan flops and ties are in.
awk '
$1 ~ /^[0-9]+$/ && $3 ~ /^(sg13g2_|RM_IHPSG13_)/ {
    if ($3 ~ /^RM_IHPSG13_/) {
        macros += $1
    } else if ($3 ~ /^sg13g2_buf_/) {
        buffers += $1
    } else {
        cells += $1
        if ($3 ~ /^sg13g2_s?dfr/) {
            flops += $1
        }
    }
}
/Chip area/ {
    area = $NF
}
END {
    printf "Standard cells without ABC buffers  %8d\n", cells
    printf "  of which flip-flops               %8d\n", flops
    printf "ABC buffers                         %8d\n", buffers
    printf "SRAM macros                         %8d\n", macros
    printf "Area with buffers and macros        %8.0f um2\n", area
}' "$1"

# ============================================================================
# spares.tcl : top spare groups along the spine
# ============================================================================

source [file join [file dirname [info script]] .. common spares.tcl]

# The spine between the lane rows, as spine.tcl bounds it, 20 um inside the
# core at each end. Its placement regions, the pads and the lanes are
# obstacles.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr { round($::env(TOP_LANE_HALO) * $dbu) }]
set inset [expr { 20 * $dbu }]

set spine_low  [expr { max([[[$block findInst u_lane2] getBBox] yMax], [[[$block findInst u_lane3] getBBox] yMax]) + $halo }]
set spine_high [expr { min([[[$block findInst u_lane0] getBBox] yMin], [[[$block findInst u_lane1] getBBox] yMin]) - $halo }]
spare_insert $block [list [list [expr { [$core xMin] + $inset }] $spine_low [expr { [$core xMax] - $inset }] $spine_high]]

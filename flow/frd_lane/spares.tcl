# =============================================================================
# spares.tcl : lane spare groups placed before global placement
# =============================================================================

source [file join [file dirname [info script]] .. common spares.tcl]

# Groups spread over the logic south of the SRAM column and east of it, kept
# 10 um inside the core. The macros' keep-outs and the band are obstacles.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [expr { 10 * [$block getDbUnitsPerMicron] }]
spare_insert $block [list [list [expr { [$core xMin] + $inset }] [expr { [$core yMin] + $inset }] \
  [expr { [$core xMax] - $inset }] [expr { [$core yMax] - $inset }]]]

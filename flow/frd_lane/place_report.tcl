# =============================================================================
# place_report.tcl : timing and band density after global placement
# =============================================================================

source [file join [file dirname [info script]] sram_column.tcl]

set report $::env(REPORTS_DIR)/3_3_place_gp_lane.rpt
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Band cells
# -----------------------------------------------------------------------------

# Release the cells that band_cells.tcl held, so that repair can size them
# and legalization can move them.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Setup binds at the slow corner, so its paths are the ones listed.
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 >> $report

# -----------------------------------------------------------------------------
# SRAM band
# -----------------------------------------------------------------------------

# Density over the band between the macros' halos, as the floorplan sized it.
set tone  [[sram_instance $block u_sram_tone] getBBox]
set track [[sram_instance $block u_sram_track] getBBox]
set x1 [$tone xMin]
set x2 [$tone xMax]
set y1 [expr {[$track yMax] + round([lindex [sram_halo u_sram_track] 3] * $dbu)}]
set y2 [expr {[$tone yMin] - round([lindex [sram_halo u_sram_tone] 1] * $dbu)}]

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    incr cells
  }
}

set density [expr {$cell_area / (double($x2 - $x1) * ($y2 - $y1))}]
set summary [format "SRAM band: %.1f um between halos, %d cells, density %.1f%% (ceiling %.0f%%)" \
  [expr {($y2 - $y1) / double($dbu)}] $cells [expr {100 * $density}] \
  [expr {100 * $::env(SRAM_BAND_DENSITY)}]]
puts $summary

set channel [open $report a]
puts $channel $summary
close $channel

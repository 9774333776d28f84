# ============================================================================
# bad_lane_placed.tcl : damaged copy of the placed lane
# ============================================================================

# tone_data[5] moved to the east edge, u_sram_track turned to R0 and
# moved onto u_sram_tone, and one cell's VDD pin cut from its net.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set pin [lindex [[$block findBTerm {tone_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
foreach old [$pin getBoxes] {
  odb::dbBox_destroy $old
}
odb::dbBox_create $pin $layer [expr {[$die xMax] - $height}] [expr {[$die yMin] + 400000}] \
  [$die xMax] [expr {[$die yMin] + 400000 + $width}]

set tone  [$block findInst u_sram_tone.u_macro]
set track [$block findInst u_sram_track.u_macro]
$track setPlacementStatus PLACED
$track setOrient R0
$track setLocation [[$tone getBBox] xMin] [expr {[[$tone getBBox] yMin] - 20000}]
$track setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "POWER" } {
      $iterm disconnect
      break
    }
  }
  break
}

write_db $::env(BAD_ODB)

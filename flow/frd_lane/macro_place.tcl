# =============================================================================
# macro_place.tcl : SRAM column, halos and band
# =============================================================================

source [file join [file dirname [info script]] sram_column.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Band content
# -----------------------------------------------------------------------------

# The band holds its own cells and about two hold delay cells on every
# driven 2P input.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {[$delay_cell getWidth] * [$delay_cell getHeight] / double($dbu * $dbu)}]

set band_area 0.0
set band_count 0
foreach entry [band_cells $block] {
  lassign $entry inst iterm
  set master [$inst getMaster]
  set band_area [expr {$band_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [$iterm isInputSignal] && ![string match sg13g2_tie* [$master getName]] } {
    set band_area [expr {$band_area + 2 * $delay_area}]
  }
  incr band_count
}

# -----------------------------------------------------------------------------
# Column geometry
# -----------------------------------------------------------------------------

array set orient {}
array set halo {}
array set macro_of {}
foreach {wrapper orientation margins} $::sram_column {
  set macro_of($wrapper) [sram_instance $block $wrapper]
  set orient($wrapper) $orientation
  set halo($wrapper) $margins
}

proc macro_size { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [macro_size $macro_of(u_sram_tone)] band_length tone_height
set band_halos [expr {[lindex $halo(u_sram_tone) 1] + [lindex $halo(u_sram_track) 3]}]
set band_needed [expr {$band_area / ($::env(SRAM_BAND_DENSITY) * $band_length) + $band_halos}]
set band [expr {max($::env(SRAM_BAND_MIN), ceil($band_needed))}]
puts [format "SRAM band: %d cells, %.0f um2 estimated, %.1f um needed, %.1f um set" \
  $band_count $band_area $band_needed $band]

# The column stands against the core's north edge.
set column_x [expr {[$core xMin] / double($dbu) + $::sram_column_inset}]
set tone_y   [expr {[$core yMax] / double($dbu) - $tone_height}]
set track_y  [expr {$tone_y - $band - [lindex [macro_size $macro_of(u_sram_track)] 1]}]
set gap      [expr {[lindex $halo(u_sram_track) 1] + [lindex $halo(u_sram_coef) 3]}]
set coef_y   [expr {$track_y - $gap - [lindex [macro_size $macro_of(u_sram_coef)] 1]}]

# -----------------------------------------------------------------------------
# Placement, halos and keep-outs
# -----------------------------------------------------------------------------

# Halos are stored in the macro's own frame, so the south and north margins
# swap on a mirrored macro. The hard blockage ring is what the placers obey.
foreach {wrapper y} [list u_sram_tone $tone_y u_sram_track $track_y u_sram_coef $coef_y] {
  set inst $macro_of($wrapper)
  place_macro -macro_name [$inst getName] -location [list $column_x [format %.3f $y]] \
    -orientation $orient($wrapper) -exact
  $inst setPlacementStatus FIRM

  lassign $halo($wrapper) west south east north
  if { $orient($wrapper) eq "MX" } {
    lassign [list $north $south] south north
  }
  $inst setHalo [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}] 0

  set box [$inst getBBox]
  lassign $halo($wrapper) west south east north
  set x1 [expr {max([$die xMin], [$box xMin] - round($west * $dbu))}]
  set y1 [expr {max([$die yMin], [$box yMin] - round($south * $dbu))}]
  set x2 [expr {min([$die xMax], [$box xMax] + round($east * $dbu))}]
  set y2 [expr {min([$die yMax], [$box yMax] + round($north * $dbu))}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts [format "%-13s %-3s at (%.3f %.3f) halo %s" $wrapper $orient($wrapper) \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $halo($wrapper)]
}

# -----------------------------------------------------------------------------
# Band keep-out
# -----------------------------------------------------------------------------

# A soft blockage keeps other logic out of the band while the placer runs, so
# that its tracks serve the band's own wires. Repair and legalization may
# still use it, as the hold delay cells on the 2P inputs must.
set tone  [$macro_of(u_sram_tone) getBBox]
set track [$macro_of(u_sram_track) getBBox]
set band_keepout [odb::dbBlockage_create $block [$tone xMin] \
  [expr {[$track yMax] + round([lindex $halo(u_sram_track) 3] * $dbu)}] [$tone xMax] \
  [expr {[$tone yMin] - round([lindex $halo(u_sram_tone) 1] * $dbu)}]]
$band_keepout setSoft


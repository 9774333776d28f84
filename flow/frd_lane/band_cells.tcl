# =============================================================================
# band_cells.tcl : band cells held in place for global placement
# =============================================================================

# The global placer sees a straight wire across a macro, though no route can
# cross one upright, and left alone it pulls the band's cells out to the
# logic below. So the capture cells on the 2P outputs, the cells that drive
# the 2P inputs and the ties of held inputs are set at their pins in the band
# and held FIRM while the placer runs. The placement report releases them.

source [file join [file dirname [info script]] sram_column.tcl]

set block [ord::get_db_block]
set tone  [[sram_instance $block u_sram_tone] getBBox]
set track [[sram_instance $block u_sram_track] getBBox]

# -----------------------------------------------------------------------------
# Band rows
# -----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [$track yMax] && [$box yMax] <= [$tone yMin] } {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]

# Hooks run inside a procedure, so the procedures below share these as
# globals.
set ::site_width [[[lindex $rows 0] getSite] getWidth]
set ::origin     [lindex [[lindex $rows 0] getOrigin] 0]
set ::band_west  [expr {$::origin + ([$tone xMin] - $::origin + $::site_width - 1) / $::site_width * $::site_width}]
set ::band_east  [expr {$::origin + ([$tone xMax] - $::origin) / $::site_width * $::site_width}]

proc hold { inst row x } {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

proc snap { x } {
  return [expr {$::origin + ($x - $::origin) / $::site_width * $::site_width}]
}

# -----------------------------------------------------------------------------
# Cells at their pins
# -----------------------------------------------------------------------------

# In order of pin x, each at its pin or right after the previous cell, and a
# full row passes the rest to the next one.
proc hold_at_pins { cells rows } {
  set row_index 0
  set next_x $::band_west
  foreach entry [lsort -integer -index 0 $cells] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set at_pin [snap [expr {$pin_x - $width / 2}]]
    set x [expr {max($next_x, $at_pin)}]
    if { $x + $width > $::band_east } {
      incr row_index
      if { $row_index >= [llength $rows] } {
        error "band rows full"
      }
      set x [expr {min(max($::band_west, $at_pin), $::band_east - $width)}]
    }
    hold $inst [lindex $rows $row_index] $x
    set next_x [expr {$x + $width}]
  }
}

foreach side {tone track} {
  set ties($side)  {}
  set cells($side) {}
}
foreach entry [band_cells $block] {
  lassign $entry inst iterm
  set side [expr {[string match u_sram_tone* [[$iterm getInst] getName]] ? "tone" : "track"}]
  set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    lappend ties($side) [list $pin_x $inst]
  } else {
    lappend cells($side) [list $pin_x $inst]
  }
}

# Rows count from each macro: the first holds its ties, the next ones its
# capture and input cells.
set half [expr {[llength $rows] / 2}]
set from_tone [lreverse $rows]
hold_at_pins $ties(tone)   [lrange $from_tone 0 0]
hold_at_pins $ties(track)  [lrange $rows 0 0]
hold_at_pins $cells(tone)  [lrange $from_tone 1 $half]
hold_at_pins $cells(track) [lrange $rows 1 $half]

puts [format "Band cells held: %d ties, %d capture and input cells" \
  [expr {[llength $ties(tone)] + [llength $ties(track)]}] \
  [expr {[llength $cells(tone)] + [llength $cells(track)]}]]

# ============================================================================
# picture_boxes.tcl : dump a placed block's shapes for its picture
# ============================================================================

# Usage: PICTURE_ODB=<database> PICTURE_DUMP=<text> [PICTURE_MARK=<regexp>]
#        openroad -no_init -exit picture_boxes.tcl

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dump  [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $dump "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr { [$blockage isSoft] ? "soft" : "blockage" }]
  puts $dump "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Cells whose names match PICTURE_MARK are drawn with a halo of 15 um, so
# that single cells show on a whole-chip picture
set mark [expr { [info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : "" }]
set halo [expr { 15 * [$block getDbUnitsPerMicron] }]

# Cell classes
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set box    [$inst getBBox]
  if { $mark ne "" && [regexp -- $mark [$inst getName]] && ![string match sg13g2_fill* $name] } {
    puts $dump "mark [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]"
    continue
  }
  if { [string match sg13g2_IOPad* $name] } {
    set kind pad
  } elseif { [$master isPad] || [string match sg13g2_Filler* $name] || [string match sg13g2_Corner* $name] \
               || [string match bondpad* $name] } {
    set kind ring
  } elseif { [$master isBlock] } {
    set kind macro
  } elseif { [string match sg13g2_sdf* $name] || [string match sg13g2_df* $name] } {
    set kind flop
  } elseif { [string match sg13g2_tie* $name] } {
    set kind tie
  } elseif { [string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name] } {
    set kind buffer
  } elseif { [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] } {
    continue
  } else {
    set kind logic
  }
  puts $dump "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $dump "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $dump

# ============================================================================
# check_placed.tcl : macro legality and supply connection of a placed block
# ============================================================================

# Usage: PLACED_ODB=<database> openroad -no_init -exit check_placed.tcl

set failed 0
set passed 0

proc verdict { ok text } {
  if { $ok } {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

if { ![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)] } {
  puts "FAIL no placed database (PLACED_ODB)"
  exit 1
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict [expr { [llength $macros] > 0 }] "[llength $macros] macros found"

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set placed [expr { [$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER} }]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                     && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  set orient [expr { [$inst getOrient] in {R0 MX MY R180} }]
  verdict [expr { $placed && $inside && $on_grid && $orient }] \
    "$name placed ([$inst getPlacementStatus]), inside the core, on grid, [$inst getOrient]"
}

set overlaps {}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set first [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
         && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
verdict [expr { [llength $overlaps] == 0 }] "no macro overlap ($overlaps)"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr { $checked > 0 && [llength $open_pins] == 0 }] \
  "$checked supply pins on supply nets, [llength $open_pins] open [lrange $open_pins 0 9]"

# A supply net with no grid must be an IO ring supply, joined by abutment of
# the pad cells alone
set ring_types {
  PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO
  COVER COVER_BUMP
  ENDCAP ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [llength [$net getSWires]] > 0 } {
    verdict 1 "supply net [$net getName] has a grid"
    continue
  }
  set core_cells 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] ni $ring_types } {
      incr core_cells
    }
  }
  verdict [expr { $core_cells == 0 && [llength [$net getITerms]] > 0 }] \
    "supply net [$net getName] joins IO cells by abutment, $core_cells core cells on it"
}

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}

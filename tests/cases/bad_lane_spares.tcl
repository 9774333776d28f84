# ============================================================================
# bad_lane_spares.tcl : placed lane with a moved pin or a chained spare
# ============================================================================

# DAMAGE=pin moves flux_chan[3] one Metal2 track (0.48 um) east along the
# south edge, where the edge check still passes it. DAMAGE=spare splices
# spare_g00_scanreg into chain 2 after its 100th flop, scan enable included.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Scan input of the flop that a net feeds, through buffers
proc next_scan_input { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SCD" } {
      return $iterm
    }
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set found [next_scan_input [[$inst findITerm X] getNet]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return "NULL"
}

switch $::env(DAMAGE) {
  pin {
    set bpin [lindex [[$block findBTerm {flux_chan[3]}] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {$x1 + 480}] $y1 [expr {$x2 + 480}] $y2
  }
  spare {
    set net [[$block findBTerm {scan_in[2]}] getNet]
    for { set n 0 } { $n < 100 } { incr n } {
      set victim [next_scan_input $net]
      set net [[[$victim getInst] findITerm Q] getNet]
    }
    set next [next_scan_input $net]
    set spare [$block findInst spare_g00_scanreg]
    $spare setDoNotTouch 0
    foreach {pin target} [list SCD $net SCE [[$block findBTerm scan_en] getNet]] {
      [[$spare findITerm $pin] getNet] setDoNotTouch 0
      [$spare findITerm $pin] disconnect
      [$spare findITerm $pin] connect $target
    }
    set link [odb::dbNet_create $block spare_damage_link]
    [$spare findITerm Q] connect $link
    $next disconnect
    $next connect $link
    puts "spare_g00_scanreg spliced ahead of [[$next getInst] getName]"
  }
}

write_db $::env(BAD_ODB)

# ============================================================================
# bad_lane_scan.tcl : placed lane with one damaged scan chain
# ============================================================================

# DAMAGE=enable ties the scan enable of the 100th flop of chain 2 low, so it
# loads its functional input while the chain shifts and every link stays.
# DAMAGE=link ties that flop's scan input low, so the chain starts there.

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

set net [[$block findBTerm {scan_in[2]}] getNet]
for { set n 0 } { $n < 100 } { incr n } {
  set victim [next_scan_input $net]
  set net [[[$victim getInst] findITerm Q] getNet]
}
set flop [$victim getInst]
puts "damaged flop [$flop getName]"

set low [odb::dbNet_create $block scan_damage_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_damage_tie]
[$tie findITerm L_LO] connect $low

switch $::env(DAMAGE) {
  enable { set pin [$flop findITerm SCE] }
  link   { set pin $victim }
}
$pin disconnect
$pin connect $low

write_db $::env(BAD_ODB)

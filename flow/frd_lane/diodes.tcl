# =============================================================================
# diodes.tcl : antenna diodes at lane and SRAM inputs
# =============================================================================

# The chip's Metal2 wire on a lane pin joins the lane's own gates or the
# chip's gates behind the pin, while the lane's driver, or a diode that the
# chip places some microns away, may join the net only on a higher metal. An
# SRAM input's gates also carry wire inside the macro. None of this shows in
# the lane's own antenna check. Each lane pin, each gate that an input pin
# drives and each SRAM input therefore gets a diode beside it, so that the
# metal that joins the gate also joins a diode on every layer. A net driven
# by a tie cell has the tie's diffusion beside its pin and is left out. The
# procedure adds only the diodes that are missing, so it can run again after
# a repair.

proc diode_near { net x y reach } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } {
      continue
    }
    set box [$inst getBBox]
    set dx [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) }]
    set dy [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $dx <= $reach && $dy <= $reach } {
      return 1
    }
  }
  return 0
}

proc add_lane_diode { net x y } {
  set block [ord::get_db_block]
  while { [$block findInst "antenna_input_[incr ::lane_diode_index]"] != "NULL" } {}
  set inst [odb::dbInst_create $block $::lane_diode_master "antenna_input_$::lane_diode_index"]
  [$inst findITerm A] connect $net
  $inst setLocation [expr { max($x, 0) }] [expr { max($y, 0) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_driven { net } {
  set driver [$net getFirstOutput]
  return [expr { $driver != "NULL" && [string match -nocase "*tie*" [[[$driver getInst] getMaster] getName]] }]
}

proc lane_diodes { block } {
  set ::lane_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if { ![info exists ::lane_diode_index] } {
    set ::lane_diode_index 0
  }
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr { 15 * $dbu }]
  set height [$::lane_diode_master getHeight]
  set gap    [expr { 5 * $dbu }]
  set core   [$block getCoreArea]
  set added  [dict create pin 0 gate 0 sram 0]

  # Pins, and the gates that input pins drive
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height) }]
    if { ![diode_near $net $x $y $reach] } {
      add_lane_diode $net $x $y
      dict incr added pin
    }
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL" } {
        continue
      }
      set cell [$inst getBBox]
      set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      if { ![diode_near $net $x $y $reach] } {
        add_lane_diode $net [$cell xMax] [$cell yMin]
        dict incr added gate
      }
    }
  }

  # SRAM inputs, on the side of the macro that holds the pin
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set outline [$macro getBBox]
    set middle [expr { ([$outline yMin] + [$outline yMax]) / 2 }]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [tie_driven $net] } {
        continue
      }
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { [$box yMin] < $middle ? [$outline yMin] - $gap - $height : [$outline yMax] + $gap }]
      if { ![diode_near $net $x [expr { $y + $height / 2 }] $reach] } {
        add_lane_diode $net $x $y
        dict incr added sram
      }
    }
  }

  utl::report [format "antenna diodes added: %d at pins, %d at gates behind input pins, %d at SRAM inputs" \
    [dict get $added pin] [dict get $added gate] [dict get $added sram]]
  return [expr { [dict get $added pin] + [dict get $added gate] + [dict get $added sram] }]
}

# =============================================================================
# floorplan.tcl : scan flops, lane outline and signal pins
# =============================================================================

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# scan_replace crashes on this kit once the power grid exists, so the flops
# are swapped here. Chains are stitched after the first placement.
scan_replace

# -----------------------------------------------------------------------------
# Lane outline
# -----------------------------------------------------------------------------

# The outline, core and pins are release 1.2's, read from the generated
# release_floorplan.tcl and not derived again from cell area: clock gates and
# spares would otherwise grow the lane past its locked area and move pins.
source [file join [file dirname [info script]] release_floorplan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if { $dbu != $::release_dbu } {
  error "database units $dbu, release floorplan in $::release_dbu"
}

proc microns { values } {
  return [lmap value $values { format %.3f [expr {$value / double($::release_dbu)}] }]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [microns $::release_die] \
  -core_area [microns $::release_core]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set die [$block getDieArea]
puts [format "Lane %.2f x %.2f um, instances %.0f um2, %.2f%% of the lane before spares" \
  {*}[microns [list [$die dx] [$die dy]]] \
  [expr {$instance_area / $dbu / $dbu}] [expr {100.0 * $instance_area / (double([$die dx]) * [$die dy])}]]

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

# Every signal pin takes release 1.2's layer and box on the south edge, which
# faces the spine.
set placed_ports 0
foreach {name layer x1 y1 x2 y2 status} $::release_pins {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "release 1.2 pin $name is not a port"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
  incr placed_ports
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0 } {
    error "port [$bterm getName] has no release 1.2 pin"
  }
}
puts "Placed $placed_ports pins at their release 1.2 places"

# =============================================================================
# pdn.tcl : lane power grid
# =============================================================================

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Halos while the grid is built
# -----------------------------------------------------------------------------

# pdngen drops every via stack that touches a macro halo. The coefficient
# SRAM's south halo ended on a Metal1 rail, which then reached TopMetal1 only
# east of the halo and read 1.76% of drop on VDD in sign-off (limit 1.0%),
# and the band's lowest rail had the same fault at the track SRAM. While the
# grid is built, the south and north margins of each macro are pulled back
# together until no rail's via stacks touch either edge, because pdngen does
# not swap them on a mirrored macro. pdn_halos.tcl restores the planned halos
# afterwards.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stack_reach [expr {round(0.70 * $dbu)}]

set rails {}
foreach row [$block getRows] {
  lappend rails [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set rails [lsort -integer -unique $rails]

proc touching_rail { rails south_edge north_edge reach } {
  foreach rail $rails {
    if { ($rail <= $south_edge && $rail > $south_edge - $reach)
         || ($rail >= $north_edge && $rail < $north_edge + $reach) } {
      return $rail
    }
  }
  return ""
}

set ::planned_halos {}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if { ![[$inst getMaster] isBlock] || $halo == "NULL" } {
    continue
  }
  set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  lappend ::planned_halos [list $inst $margins]

  lassign $margins west low east high
  set box [$inst getBBox]
  set margin [expr {min($low, $high)}]
  while { [set rail [touching_rail $rails [expr {[$box yMin] - $margin}] \
                       [expr {[$box yMax] + $margin}] $stack_reach]] ne "" } {
    set margin [expr {min(abs([$box yMin] - $rail), abs($rail - [$box yMax])) - $stack_reach}]
  }
  if { $margin != $low || $margin != $high } {
    puts [format "%s south and north halo %.2f um while the grid is built" [$inst getName] \
      [expr {$margin / double($dbu)}]]
    $inst setHalo $west $margin $east $margin 0
  }
}

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------

# The TopMetal1 straps are the lane's supply pins. The top reaches them
# from its TopMetal2 straps.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid lane -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 3.00 -spacing 4.00 -pitch 50.40 -offset 10.00

add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The stock grid never reaches an SRAM: its VDD!, VDDARRAY! and VSS! pins run
# upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
# VDD! covers only the lower third of each macro, so the strap pitch keeps
# at least two pairs there.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && [lsearch -exact $sram_masters $master] < 0 } {
    lappend sram_masters $master
  }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 2.00 -pitch 18.00 -offset 3.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

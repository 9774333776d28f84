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

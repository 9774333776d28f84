# ============================================================================
# pdn.tcl : core ring, straps and lane connections
# ============================================================================

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 strap offset
# TopMetal1 pairs repeat at the strap pitch, and one pair is centred in the
# channel between the west and east lanes, so the channel carries supply as
# well as the spine.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set lane0 [$block findInst u_lane0]
set lane1 [$block findInst u_lane1]
set channel_centre [expr { ([[$lane0 getBBox] xMax] + [[$lane1 getBBox] xMin]) / 2.0 / $dbu }]

set tm1_width   4.0
set tm1_spacing 4.0
set tm1_pitch   75.6
set tm1_pair    [expr { 2 * $tm1_width + $tm1_spacing }]
set tm1_offset  [expr { fmod($channel_centre - $tm1_pair / 2.0 - [$core xMin] / double($dbu), $tm1_pitch) }]

# Core grid
# TopMetal2 lines wider than 5 um need 5 um of space beside a run longer than
# 50 um (TM2.bR), so the 10 um ring and strap pairs stand 5 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 \
  -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes
# A lane brings its own grid up to TopMetal1 straps, which are its supply
# pins, so the top only drops vias from its TopMetal2 straps onto them.
define_pdn_grid -name lane -macro -cells frd_lane -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# ============================================================================
# lanes.tcl : 2x2 lane array with pins facing the spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_w [expr { double([$site getWidth]) / $dbu }]
set row_h  [expr { double([$site getHeight]) / $dbu }]

# Lane instances
set lanes [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "frd_lane" } {
    dict set lanes [$inst getName] $inst
  }
}
if { [lsort [dict keys $lanes]] != {u_lane0 u_lane1 u_lane2 u_lane3} } {
  error "expected u_lane0 to u_lane3, found [dict keys $lanes]"
}
set master [[dict get $lanes u_lane0] getMaster]
set lane_w [expr { double([$master getWidth]) / $dbu }]
set lane_h [expr { double([$master getHeight]) / $dbu }]

# Lane origins on the row grid
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set margin  $::env(TOP_LANE_MARGIN)

set west_x  [expr { $core_lx + ceil($margin / $site_w) * $site_w }]
set east_x  [expr { $core_lx + floor(($core_ux - $margin - $lane_w - $core_lx) / $site_w) * $site_w }]
set south_y [expr { $core_ly + ceil($margin / $row_h) * $row_h }]
set north_y [expr { $core_ly + floor(($core_uy - $margin - $lane_h - $core_ly) / $row_h) * $row_h }]

# North lanes keep their pin edge at the bottom, south lanes are mirrored
# about the x axis and east lanes about the y axis, so that every pin edge
# faces the spine and the SRAM column sits at the outer corner.
set plan {
  u_lane0 west_x north_y R0
  u_lane1 east_x north_y MY
  u_lane2 west_x south_y MX
  u_lane3 east_x south_y R180
}
foreach {name x_var y_var orient} $plan {
  set x [set $x_var]
  set y [set $y_var]
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
  utl::report [format "%-8s %-5s at (%.2f, %.2f)" $name $orient $x $y]
}

utl::report [format "channel between lanes %.2f um, spine %.2f um" \
  [expr { $east_x - $west_x - $lane_w }] [expr { $north_y - $south_y - $lane_h }]]

# ============================================================================
# die_area.tcl : die and core sized from the lane abstract
# ============================================================================

# Lane size
set db   [ord::get_db]
set lane [$db findMaster frd_lane]
if { $lane == "NULL" } {
  error "frd_lane abstract is not loaded"
}
set dbu    [$db getDbuPerMicron]
set lane_w [expr { double([$lane getWidth]) / $dbu }]
set lane_h [expr { double([$lane getHeight]) / $dbu }]

# Grid of the core rows
set site "NULL"
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_w [expr { double([$site getWidth]) / $dbu }]
set row_h  [expr { double([$site getHeight]) / $dbu }]

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

# Core: 2x2 lanes, spine and margins
set margin  $::env(TOP_LANE_MARGIN)
set channel [snap_down $::env(TOP_LANE_CHANNEL) $site_w]
set spine   [snap_up $::env(TOP_SPINE) $row_h]

set core_w [snap_up [expr { 2 * $margin + 2 * $lane_w + $channel }] $site_w]
set core_h [snap_up [expr { 2 * $margin + 2 * $lane_h + $spine }] $row_h]

# Pad ring: seal offset, bond pad, IO cell and core ring gap
set ring   [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + \
                   $::env(IO_LENGTH) + $::env(TOP_CORE_RING_GAP) }]
set core_x [snap_up $ring $site_w]
set core_y [snap_up $ring $row_h]

# Die edges on whole microns keep the IO rows on the 1 um IO site grid.
set die_w [expr { ceil($core_x + $core_w + $ring) }]
set die_h [expr { ceil($core_y + $core_h + $ring) }]

set aspect [expr { max($die_w, $die_h) / min($die_w, $die_h) }]
if { $aspect > 1.2 } {
  error [format "die aspect %.3f is above 1.2" $aspect]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr { $core_x + $core_w }] [expr { $core_y + $core_h }]]

utl::report [format "lane        %9.2f x %9.2f um" $lane_w $lane_h]
utl::report [format "core        %9.2f x %9.2f um at (%.2f, %.2f)" $core_w $core_h $core_x $core_y]
utl::report [format "die         %9.2f x %9.2f um, aspect %.3f" $die_w $die_h $aspect]
utl::report [format "spine       %9.2f um, channel %.2f um, margin %.2f um" $spine $channel $margin]

# ============================================================================
# spine.tcl : placement regions of the spine logic
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr { round($::env(TOP_LANE_HALO) * $dbu) }]

# Spine between the lane rows
set south_top    [expr { max([[[$block findInst u_lane2] getBBox] yMax], [[[$block findInst u_lane3] getBBox] yMax]) }]
set north_bottom [expr { min([[[$block findInst u_lane0] getBBox] yMin], [[[$block findInst u_lane1] getBBox] yMin]) }]
set spine_low    [expr { $south_top + $halo }]
set spine_high   [expr { $north_bottom - $halo }]
set centre_x     [expr { ([$core xMin] + [$core xMax]) / 2 }]
set end_length    [expr { round(200 * $dbu) }]
set centre_length [expr { round(150 * $dbu) }]

# Regions along the spine
# The TX output registers and the divider are held at the east end by the
# tx_clk pad, and the clock mux, SPI slave and registers at the centre, above
# the channel that brings the clock, SPI and reset pads in from the south
# edge. The test mux of the TX launch clock goes with the TX registers, so
# that the launch clock does not run to the centre and back. RX capture
# needs no region, because its pads and the FIFO already draw it to the west
# end. The placer keeps other cells out of a region too, so the regions are
# small. A region for RX capture pushed part of the FIFO into the west margin.
set regions [list \
  spine_centre [expr { $centre_x - $centre_length / 2 }] [expr { $centre_x + $centre_length / 2 }] \
               {u_clkmux u_test_clocks u_rst_core u_rst_a u_rst_b u_spi u_regs} \
  spine_east   [expr { [$core xMax] - $end_length }] [$core xMax] \
               {u_tx_out u_tx_div u_test_clocks.u_mux_txl}]

# A cell joins the region that names the longest prefix of its name.
set groups [dict create]
set region_of [dict create]
foreach {name x_low x_high modules} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $spine_low $x_high $spine_high
  dict set groups $name [odb::dbGroup_create $region $name]
  foreach module $modules {
    dict set region_of $module $name
  }
}

set members [dict create]
foreach inst [$block getInsts] {
  set parts [split [$inst getName] .]
  for { set depth [expr { [llength $parts] - 1 }] } { $depth > 0 } { incr depth -1 } {
    set prefix [join [lrange $parts 0 [expr { $depth - 1 }]] .]
    if { [dict exists $region_of $prefix] } {
      set name [dict get $region_of $prefix]
      [dict get $groups $name] addInst $inst
      dict incr members $name
      break
    }
  }
}

foreach {name x_low x_high modules} $regions {
  utl::report [format "%-12s %4d cells, x %.1f to %.1f um" $name [dict get $members $name] \
    [expr { double($x_low) / $dbu }] [expr { double($x_high) / $dbu }]]
}

# ============================================================================
# rows.tcl : standard cell rows cut around the lanes
# ============================================================================

# Rows end a halo away from every lane, so no cell sits against a lane edge.
cut_rows -halo_width_x $::env(TOP_LANE_HALO) -halo_width_y $::env(TOP_LANE_HALO)

# Channels between the lanes
# The channel between the two south lanes brings the clock, SPI, reset and
# test wires from the south pads to the spine. Cells in it drew the spine's
# buffer trees down into it, and global routing overflowed at its mouth, so
# the rows in both channels are removed and the channels hold wires only. A
# placement blockage would serve as well, but the global placer counts it
# into the spine regions' area and stops (GPL-0301).
set block [ord::get_db_block]
set removed 0
foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] &&
         [$box yMin] >= [$west_box yMin] && [$box yMax] <= [$west_box yMax] } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
utl::report "$removed rows removed from the channels between lanes"

# ============================================================================
# bad_top_placed.tcl : damaged copy of the placed top
# ============================================================================

# u_lane1 turned to R0 and moved 20 um east (channel 49 um), u_lane3 turned
# to R0 (pins away from the spine), the rx_clk IO cell pushed 60 um into
# the core, the die stretched to aspect 1.25 and routing up to TopMetal1.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

[$block findInst u_lane1] setPlacementStatus PLACED
set box [[$block findInst u_lane1] getBBox]
place_inst -name u_lane1 -location [list [expr {[$box xMin] / 1000.0 + 20}] [expr {[$box yMin] / 1000.0}]] \
  -orientation R0 -status FIRM

[$block findInst u_lane3] setPlacementStatus PLACED
set box [[$block findInst u_lane3] getBBox]
place_inst -name u_lane3 -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
  -orientation R0 -status FIRM

set pad [$block findInst u_io.u_pad_rx_clk]
set pad_box [$pad getBBox]
$pad setPlacementStatus PLACED
$pad setLocation [expr {[$pad_box xMin] + 60000}] [$pad_box yMin]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {int([$die dx] * 1.25)}]]
$block setMaxRoutingLayer 6

write_db $::env(BAD_ODB)

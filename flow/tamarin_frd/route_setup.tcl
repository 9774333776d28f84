# ============================================================================
# route_setup.tcl : lane diodes and channel layers for global routing
# ============================================================================

# The lane abstract carries no antenna figures, so the router and the
# antenna check cannot see the gates behind a lane pin or the wire that a
# lane output drives at the top. A diode goes beside every lane input pin
# and beside every gate input that a lane output drives.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode { net x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::lane_diode "lane_diode_[incr ::lane_diodes]"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set ::lane_diode  $diode
set ::lane_diodes 0
set halo [expr { round(($::env(TOP_LANE_HALO) + 1) * [$block getDbUnitsPerMicron]) }]
foreach lane [$block getInsts] {
  if { ![[$lane getMaster] isBlock] } {
    continue
  }
  set box [$lane getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [pin_centre $iterm] x y
      set y [expr { $y > $middle ? $y + $halo : $y - $halo - [$diode getHeight] }]
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          set cell [[$load getInst] getBBox]
          add_diode $net [$cell xMin] [$cell yMin]
        }
      }
    }
  }
}

global_connect
detailed_placement
utl::report "lane antennas: $::lane_diodes diodes"

# Channels between the lanes
# A wire that climbs a channel on Metal2 is about 1 mm long, and on the MISO
# net such a wire broke the Metal2 antenna ratio (925 against 200) beside
# a buffer input, where no number of diodes helped. Metal2 is closed in the
# channels, so their long wires go up on Metal4.
set dbu [$block getDbUnitsPerMicron]
foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set_global_routing_region_adjustment [list \
    [expr { double([$west_box xMax]) / $dbu }] [expr { double([$west_box yMin]) / $dbu }] \
    [expr { double([$east_box xMin]) / $dbu }] [expr { double([$west_box yMax]) / $dbu }]] \
    -layer Metal2 -adjustment 1.0
}

# TX pins out of the repair after global routing, as in clock_balance.tcl,
# and put back by antennas.tcl before the stage's constraints are written
set_false_path -to [get_ports {tx_clk tx_frame tx_flux[*] tx_tone[*]}]

# Setup repair after global routing leaves out the rebuffer move. In run s15
# it strung 30 rebuffer cells along u_lane2 tone_data[5] to
# u_merge.held_data_q[5] and stopped there at -0.984 ns. Without it, the
# same tree-stage database gave that path +2.51 ns at global routing, with
# no rebuffer cell in the chip.
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizeup,swap,clone,split"

# Spine crossing east of the vertical channel
# The core grid's TopMetal1 strap pair at x 1,436 to 1,448 um lands a via
# stack, 4 um wide, on every row rail across the spine, which takes Metal3
# and Metal5 tracks. Every line between the spine's centre and its east
# half crosses there, beside lane 3's and lane 1's pins smp_chan[1..6]. On
# release 1.2's placed chip all overflow left after 5 passes lay in the two
# gcell columns under the pair, and clearing it took 28 of the 30 passes
# and 20% more wire. With a 5% reserve on Metal5 for global routing the
# same chip clears it in 5 passes. Metal5 is no cell pin layer in the top,
# so its reserve only keeps room for via landings.
set_global_routing_layer_adjustment Metal5 0.05

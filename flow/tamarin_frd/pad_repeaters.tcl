# ============================================================================
# pad_repeaters.tcl : repeaters that lead north and south pads round lanes
# ============================================================================

# A pad on the north or south edge in front of a lane reaches the spine only
# through the west margin, the channel between the lanes or the east margin.
# The global router keeps near a net's bounding box, and a net from such a
# pad to the spine has none of those openings in its box, so it was routed
# straight across the lane. Each such net gets a repeater in the pad's
# margin, at the opening that gives the shortest path, which puts the
# opening inside the boxes of both halves.
# The placement's timing is reported first. Timing the design again in the
# same session after the repeaters go into the clock pads' nets crashed the
# timer in its generated clock paths.
source [file join [file dirname [info script]] place_report.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set margin [expr { round($::env(TOP_LANE_MARGIN) * $dbu) }]

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set spine_low  [$lane2 yMax]
set spine_high [$lane0 yMin]
set openings [list \
  [expr { [$core xMin] + $margin / 2 }] \
  [expr { ([$lane0 xMax] + [$lane1 xMin]) / 2 }] \
  [expr { [$core xMax] - $margin / 2 }]]
set channel_low  [$lane0 xMax]
set channel_high [$lane1 xMin]

set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach pad [$block getInsts] {
  if { ![[$pad getMaster] isPad] } {
    continue
  }
  lassign [box_centre [$pad getBBox]] pad_x pad_y
  if { $pad_y > [$core yMin] && $pad_y < [$core yMax] } {
    continue
  }
  if { $pad_x > $channel_low - $margin && $pad_x < $channel_high + $margin } {
    continue
  }

  # Core side of the pad and the far end of its net
  set pin "NULL"
  foreach name {p2c c2p} {
    set candidate [$pad findITerm $name]
    if { $candidate != "NULL" && [$candidate getNet] != "NULL" } {
      set pin $candidate
    }
  }
  if { $pin == "NULL" } {
    continue
  }
  # The timing-driven placer may already have put a buffer beside the pad,
  # so single buffers in the pad's own margin are passed.
  set net [$pin getNet]
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $pad } {
      lappend far $iterm
    }
  }
  while { [llength $far] == 1 && [string match sg13g2_buf_* [[[[lindex $far 0] getInst] getMaster] getName]] } {
    set passed [[lindex $far 0] getInst]
    lassign [box_centre [$passed getBBox]] x y
    if { $y > [$lane2 yMin] && $y < [$lane0 yMax] } {
      break
    }
    set through [expr { [$pin isOutputSignal] ? "X" : "A" }]
    set next [[$passed findITerm $through] getNet]
    set pin [$passed findITerm $through]
    set net $next
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $passed } {
        lappend far $iterm
      }
    }
  }
  if { $far eq {} } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set far_x [expr { $sum_x / [llength $far] }]
  set far_y [expr { $sum_y / [llength $far] }]
  if { $far_y < $spine_low || $far_y > $spine_high } {
    continue
  }

  set best {}
  foreach x $openings {
    set length [expr { abs($pad_x - $x) + abs($x - $far_x) }]
    if { $best eq {} || $length < [lindex $best 1] } {
      set best [list $x $length]
    }
  }
  set x [lindex $best 0]
  set y [expr { $pad_y < [$core yMin] ? [$core yMin] + $margin / 2 : [$core yMax] - $margin / 2 }]

  # The repeater takes the pad's side of the net, and a new net carries the
  # far end, so that an output pad is driven by the repeater.
  set name "pad_repeater_[incr added]"
  set inst [odb::dbInst_create $block $buffer $name]
  set other [odb::dbNet_create $block "${name}_net"]
  if { [$pin isOutputSignal] } {
    set moved $far
  } else {
    set moved [list $pin]
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $other
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $other
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # The repeater's wire to the pad is kept until the flow's last timing
  # repair, which otherwise hung parts of its buffer trees straight on the
  # pad's wire, across the lane. Clock pads are left free for the clock
  # feeds.
  set port ""
  set pad_pin [$pad findITerm pad]
  if { $pad_pin != "NULL" && [$pad_pin getNet] != "NULL" && [llength [[$pad_pin getNet] getBTerms]] > 0 } {
    set port [[lindex [[$pad_pin getNet] getBTerms] 0] getName]
  }
  if { $port ni {clk_a clk_b rx_clk spi_sck} } {
    [expr { [$pin isOutputSignal] ? $net : $other }] setDoNotTouch 1
  }

  # An output pad's driver may lie a millimetre from the opening, and a
  # register's own output is weak, so a second buffer at the driver drives
  # that wire. The MISO register missed its shift budget by 0.15 ns
  # without it.
  if { ![$pin isOutputSignal] && abs($far_x - $x) + abs($far_y - $y) > 400 * $dbu } {
    set launch [odb::dbInst_create $block $buffer "${name}_launch"]
    set long [odb::dbNet_create $block "${name}_launch_net"]
    set repeater_input [$inst findITerm A]
    $repeater_input disconnect
    $repeater_input connect $long
    [$launch findITerm A] connect $net
    [$launch findITerm X] connect $long
    $launch setLocation $far_x $far_y
    $launch setPlacementStatus PLACED
    $long setDoNotTouch 1
  }
  utl::report [format "%-16s %-28s at (%.0f, %.0f)" $name [$net getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
global_connect
utl::report "$added pad repeaters"

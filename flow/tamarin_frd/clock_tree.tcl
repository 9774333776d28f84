# ============================================================================
# clock_tree.tcl : core clock trunk, pad feeds and tx_clk delay
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow clones clock inverters before its tree, and the list of nets for
# the tree builder below must name the clones.
repair_clock_inverters

proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "no cell $name"
  }
  return $master
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A buffer of the given cell driving a new net, placed at x, y (dbu)
proc add_buffer { cell name input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master_of $cell] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_loads { loads net } {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Back through buffers to the first cell that is not one
proc source_cell { net } {
  while { 1 } {
    set source [driver_of $net]
    if { $source == "NULL" } {
      return "NULL"
    }
    set cell [$source getInst]
    if { ![string match sg13g2_buf_* [[$cell getMaster] getName]] } {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
}

proc pad_of { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [$iterm getInst]
    }
  }
  error "no pad for port $port"
}

# ----------------------------------------------------------------------------
# Pad feeds
# ----------------------------------------------------------------------------

# Each clock pad drives a buffer on the nearest core row, so that the pad's
# weak output does not drive the long wire to the spine, and that wire ends
# on a second buffer at the middle of the clock's loads. The tree builder
# starts from the second one. It moves the driver of every net that it
# builds to the middle of the net's loads, so the first one must not drive
# such a net.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set feeds {}
foreach port {clk_a clk_b rx_clk spi_sck} {
  set pad [pad_of $port]
  set net [[$pad findITerm p2c] getNet]
  lassign [centre_of [$pad getBBox]] x y
  set x [expr { max([$core xMin] + 2 * $row_height, min($x, [$core xMax] - 2 * $row_height)) }]
  set y [expr { max([$core yMin] + $row_height, min($y, [$core yMax] - 2 * $row_height)) }]
  set loads [loads_of $net]
  set feed [add_buffer sg13g2_buf_16 clk_feed_$port $net $x $y]
  move_loads $loads [[$feed findITerm X] getNet]

  # Past the pad repeater, if the pad has one, to the clock's loads
  set net [[$feed findITerm X] getNet]
  set loads [loads_of $net]
  while { [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    set loads [loads_of $net]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set spine [add_buffer sg13g2_buf_16 clk_spine_$port $net \
    [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
  move_loads $loads [[$spine findITerm X] getNet]
  lappend feeds [[$spine findITerm X] getNet]
}

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------

# The OR of u_clkmux at the spine's centre is the core clock root. A root
# buffer beside it drives one buffer for each lane clock pin, placed at the
# pin, and taps for the spine's own registers: west, centre and east, one
# for the clock gates and one for the TX divider. The tree builder grows a
# tree under each tap. A gated branch comes a gate and a tree later than its
# neighbours, so the gates have a tap of their own, and the branches are
# balanced after the tree is built.
set root_cell [$block findInst u_clkmux.u_or.u_cell]
set core_net  [[$root_cell findITerm X] getNet]
lassign [centre_of [$root_cell getBBox]] root_x root_y
set root [add_buffer sg13g2_buf_16 clk_core_root $core_net $root_x $root_y]
set trunk [[$root findITerm X] getNet]
set sinks [loads_of $core_net]
foreach iterm $sinks {
  if { [$iterm getInst] ne $root } {
    $iterm disconnect
  }
}

# Lane pins in pairs: the two north lanes' pins face each other across the
# channel, and so do the two south lanes', so one buffer midway between
# them drives each pair. With a buffer for each lane the root would drive
# nine loads.
set halo [expr { round($::env(TOP_LANE_HALO) * $dbu) + $row_height }]
set lane_pins [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    dict lappend lane_pins [expr { [lindex [centre_of [$inst getBBox]] 1] > $root_y ? "north" : "south" }] $iterm
  }
}
set lane_buffers {}
dict for {side pins} $lane_pins {
  set sum_x 0
  set edge 0
  foreach iterm $pins {
    lassign [centre_of [$iterm getBBox]] x y
    incr sum_x $x
    set edge $y
  }
  set y [expr { $side eq "north" ? $edge - $halo - $row_height : $edge + $halo }]
  set buffer [add_buffer sg13g2_buf_16 clk_lanes_$side $trunk [expr { $sum_x / [llength $pins] }] $y]
  foreach iterm $pins {
    $iterm connect [[$buffer findITerm X] getNet]
  }
  lappend lane_buffers $buffer
}

# TX divider: the launch register and the tx_clk register share one tap, so
# that both start from the same clock edge.
set tx_register [source_cell [[[pad_of {tx_tone[0]}] findITerm c2p] getNet]]
set launch_mux  [source_cell [[$tx_register findITerm CLK] getNet]]
set launch_reg  [source_cell [[$launch_mux findITerm A0] getNet]]
set txclk_reg   [source_cell [[[pad_of tx_clk] findITerm c2p] getNet]]

set centre_half [expr { round(150 * $dbu) }]
set taps [dict create west {} centre {} east {} gates {} tx {}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { $inst eq $root || [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  if { $inst eq $launch_reg || $inst eq $txclk_reg } {
    set tap tx
  } elseif { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    set tap gates
  } elseif { $x < $root_x - $centre_half } {
    set tap west
  } elseif { $x > $root_x + $centre_half } {
    set tap east
  } else {
    set tap centre
  }
  dict lappend taps $tap $iterm
}

set tap_nets {}
dict for {tap members} $taps {
  if { $members eq {} } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set buffer [add_buffer sg13g2_buf_8 clk_core_$tap $trunk \
    [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  move_loads $members [[$buffer findITerm X] getNet]
  lappend tap_nets [[$buffer findITerm X] getNet]
  utl::report [format "core tap %-7s %4d sinks" $tap $count]
}

# ----------------------------------------------------------------------------
# tx_clk delay
# ----------------------------------------------------------------------------

# The TX data leave their registers on the launch clock, which reaches them
# through the launch register, its test mux and a small tree, while tx_clk
# leaves its register straight for its pad. Three delay cells ahead of the
# tx_clk pad put each tx_clk edge back near the middle of its data window at
# both corners. With two, one corner at a time gave 0.84 ns of setup and
# 2.41 ns of hold at slow on the worst pins.
set tx_clk_delay 3
set pad [pad_of tx_clk]
set pad_pin [$pad findITerm c2p]
lassign [centre_of [$pad getBBox]] x y
set x [expr { max([$core xMin] + 2 * $row_height, min($x, [$core xMax] - 2 * $row_height)) }]
set previous [$pad_pin getNet]
$pad_pin disconnect
set tx_clk_cells {}
for { set stage 0 } { $stage <= $tx_clk_delay } { incr stage } {
  set cell [expr { $stage < $tx_clk_delay ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4" }]
  set inst [odb::dbInst_create $block [master_of $cell] tx_clk_delay_$stage]
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block tx_clk_delay_${stage}_net]
  [$inst findITerm X] connect $previous
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend tx_clk_cells $inst
}
$pad_pin connect $previous

# Repair keeps off the TX pins' paths, registers aside, which the tree
# builder must still reach. In a session with both corners the
# timer mixes the corners' latencies of the generated TX clocks, and showed
# the TX pins 1.8 ns short of hold at the fast corner where one corner at a
# time leaves them 3 ns to spare, so repair would wreck the window.
# Supplies of the new cells, before any is kept from change
global_connect

set tx_ports {tx_clk tx_frame tx_flux[0] tx_flux[1]}
for { set bit 0 } { $bit < 24 } { incr bit } {
  lappend tx_ports "tx_tone\[$bit\]"
}
set kept 0
foreach port $tx_ports {
  set net [[[pad_of $port] findITerm c2p] getNet]
  while { $net != "NULL" } {
    $net setDoNotTouch 1
    set source [driver_of $net]
    if { $source == "NULL" } {
      break
    }
    set cell [$source getInst]
    if { [$cell findITerm A] == "NULL" } {
      break
    }
    $cell setDoNotTouch 1
    incr kept
    set net [[$cell findITerm A] getNet]
  }
}
utl::report "tx_clk delay of $tx_clk_delay stages, $kept cells on the TX pin paths kept from repair"

# ----------------------------------------------------------------------------
# Tree builder settings
# ----------------------------------------------------------------------------

# The tree builder grows a tree on every clock net of two or more loads
# except the trunk and the lane branches, which stay as built above.
# Inverter outputs are left out, as the flow does, because each clone
# already sits at its registers. The list replaces the flow's own
# arguments, so the fanout limit of 8 is given here again. With 100 um
# between buffers the SPI clock's tree, 120 by 160 um, had no buffer at
# its inner branch points, and its root drove 16 loads. Without a buffer
# list the builder used buf_16 throughout, 86 of them as leaves of a few
# registers each, so the list holds buf_4 and buf_8 for power.
set own [concat [list $core_net $trunk] [lmap buffer $lane_buffers { [$buffer findITerm X] getNet }]]
set clock_nets {}
set visited {}
set pending [concat $feeds $tap_nets]
while { $pending ne {} } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [lsearch -exact $visited $net] >= 0 || [lsearch -exact $own $net] >= 0 } {
    continue
  }
  lappend visited $net
  set source [driver_of $net]
  set inverted [expr { $source != "NULL" && [string match sg13g2_inv_* [[[$source getInst] getMaster] getName]] }]
  if { !$inverted && [llength [loads_of $net]] >= 2 } {
    lappend clock_nets [$net getName]
  }
  foreach iterm [loads_of $net] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set next [[$cell findITerm [expr { [string match sg13g2_buf_* $master] ? "X" : "Y" }]] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] && $pin eq "CLK" } {
      set next [[$cell findITerm GCLK] getNet]
    } elseif { [string match sg13g2_mux2_* $master] && $pin in {A0 A1} } {
      set next [[$cell findITerm X] getNet]
    } elseif { [string match sg13g2_or2_* $master] } {
      set next [[$cell findITerm X] getNet]
    } else {
      continue
    }
    if { $next != "NULL" } {
      lappend pending $next
    }
  }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 50 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -clk_nets [join $clock_nets " "]]
utl::report "tree builder on [llength $clock_nets] nets"

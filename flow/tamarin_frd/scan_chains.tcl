# ============================================================================
# scan_chains.tcl : top scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# Every port is fixed at its pad, so the flow skips its first placement, and
# the chains need locations. A quick placement without the pins is run here.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad] && ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# ----------------------------------------------------------------------------
# Pads and nets
# ----------------------------------------------------------------------------

# Core-side net of a pad, found from its port
proc pad_net { port pin } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isPad] } {
      set net [[$inst findITerm $pin] getNet]
      if { $net != "NULL" } {
        return $net
      }
    }
  }
  error "no pad $pin net behind port $port"
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net { inst name } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ----------------------------------------------------------------------------
# Clock branch and edge of each register
# ----------------------------------------------------------------------------

# The branch is the cell that drives the register's clock once buffers,
# inverters and clock gates are passed: a test clock mux, the core clock OR
# or a clock pad. In shift mode every branch carries clk_a, but each has its
# own tree. Registers behind an odd number of inverters take the falling edge.
proc clock_branch { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while { 1 } {
    set source [driver $net]
    if { $source == "NULL" } {
      return [list [$net getName] [expr { $inversions % 2 }]]
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [list [$cell getName] [expr { $inversions % 2 }]]
    }
  }
}

proc is_scan_flop { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm SCE] != "NULL" && [$master findMTerm SCD] != "NULL" }]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# The TX output registers behind tx_tone[19:0] are the last stage of every
# chain. The lanes' chains reach the low 16 through the RTL's scan output
# select. The top's own chains enter the high four by their scan inputs,
# because synthesis folded the select's tied-low inputs away.
set chain_count 4
set tx_registers {}
for { set bit 0 } { $bit < 20 } { incr bit } {
  set source [driver [pad_net "tx_tone\[$bit\]" c2p]]
  if { $source == "NULL" || ![is_scan_flop [$source getInst]] } {
    error "tx_tone\[$bit\] is not driven by a scan register"
  }
  lappend tx_registers [$source getInst]
}
set chain_ends [lrange $tx_registers 16 end]

set scan_enable [pad_net scan_en p2c]
set scan_inputs {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend scan_inputs [pad_net "rx_data\[[expr { 16 + $chain }]\]" p2c]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A register whose output feeds only the data input of another register of
# the same branch and edge is kept just ahead of it, so a synchronizer's
# stages stay in order and no chain ends on a first stage.
# Spare registers (spare_*) stay off the chains with their inputs tied.
set registers {}
set spares 0
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] || $inst in $tx_registers } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
  } else {
    lappend registers $inst
  }
}

array set branch_of {}
foreach inst $registers {
  set branch_of([$inst getName]) [clock_branch $inst]
}

array set next_of {}
array set has_previous {}
foreach inst $registers {
  set net [[$inst findITerm Q] getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set follower [$load getInst]
  if { [[$load getMTerm] getName] ne "D" || ![info exists branch_of([$follower getName])] } {
    continue
  }
  if { $branch_of([$follower getName]) ne $branch_of([$inst getName]) } {
    continue
  }
  set next_of([$inst getName]) $follower
  set has_previous([$follower getName]) 1
}

set units {}
set linked 0
foreach inst $registers {
  if { [info exists has_previous([$inst getName])] } {
    continue
  }
  set members [list $inst]
  while { [info exists next_of([[lindex $members end] getName])] } {
    set follower $next_of([[lindex $members end] getName])
    if { $follower in $members } {
      break
    }
    lappend members $follower
  }
  if { [llength $members] > 1 } {
    incr linked
  }
  lassign [centre $inst] x y
  lappend units [list $branch_of([$inst getName]) $x $y $members]
}
set placed 0
foreach unit $units {
  incr placed [llength [lindex $unit 3]]
}
if { $placed != [llength $registers] } {
  error "register runs cover $placed of [llength $registers] registers"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain visits the clock branches in the order below, so that it leaves
# a functional clock only for clk_a or its TX launch clock, where the
# constraints already bound the crossing. The core branch is split at its
# root, and its west half follows RX while its east half leads to the TX
# registers. Rising-edge registers of a branch come before falling-edge ones.
set core_root [$block findInst u_clkmux.u_or.u_cell]
set core_x    [lindex [centre $core_root] 0]
set branch_order {
  {u_test_clocks.u_mux_rx.u_cell 0}
  {u_test_clocks.u_mux_rx.u_cell 1}
  {core_west 0}
  {u_test_clocks.u_mux_spi.u_cell 0}
  {u_test_clocks.u_mux_spi.u_cell 1}
  {u_io.u_pad_clk_a 0}
  {u_test_clocks.u_mux_b.u_cell 0}
  {core_east 0}
  {u_test_clocks.u_mux_txl.u_cell 0}
}

set groups [dict create]
foreach unit $units {
  lassign $unit branch x
  set position $branch
  if { [lindex $branch 0] eq [$core_root getName] } {
    set position [list [expr { $x < $core_x ? "core_west" : "core_east" }] [lindex $branch 1]]
  }
  if { $position ni $branch_order } {
    error "clock branch $branch has no place in the chain order"
  }
  dict lappend groups $position $unit
}

# Every branch is cut into four bands by height, one for each chain, so each
# chain crosses each branch once. Bands are handed out north to south in the
# order of the scan inputs' pads, and each band is taken from west to east.
proc pad_y { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [lindex [centre [$iterm getInst]] 1]
    }
  }
  return 0
}
set chains_by_y {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend chains_by_y [list $chain [pad_y [lindex $scan_inputs $chain]]]
}
set chains_by_y [lmap entry [lsort -integer -decreasing -index 1 $chains_by_y] { lindex $entry 0 }]

array set chain_units {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set chain_units($chain) {}
}
foreach position $branch_order {
  if { ![dict exists $groups $position] } {
    continue
  }
  set members [lsort -integer -decreasing -index 2 [dict get $groups $position]]
  set total 0
  foreach unit $members {
    incr total [llength [lindex $unit 3]]
  }
  set taken 0
  set band 0
  set bands [lrepeat $chain_count {}]
  foreach unit $members {
    while { $band < $chain_count - 1 && $taken >= ($band + 1) * $total / double($chain_count) } {
      incr band
    }
    lset bands $band [concat [lindex $bands $band] [list $unit]]
    incr taken [llength [lindex $unit 3]]
  }
  for { set band 0 } { $band < $chain_count } { incr band } {
    set chain [lindex $chains_by_y $band]
    lappend chain_units($chain) {*}[lsort -integer -index 1 [lindex $bands $band]]
  }
}

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

# Where a chain passes to another clock branch on the same edge, a latch on
# the sending register's clock, open while that clock is low, holds the bit
# for half a cycle, which covers the skew between the two trees. Where the
# edge changes, the transfer is already half a cycle, and a latch on the
# sending clock would open on the very edge that captures, so none is put.
proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "no cell $name"
  }
  return $master
}

# New cells start on their anchor register and join its spine region.
proc place_beside { inst anchor } {
  lassign [centre $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [$anchor getGroup]
  if { $group != "NULL" } {
    $group addInst $inst
  }
}

proc tie_cell { cell pin name anchor } {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [master_of $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm $pin] connect $net
  place_beside $tie $anchor
  return $net
}

proc needs_lockup { from to } {
  lassign $from from_branch from_edge
  lassign $to to_branch to_edge
  return [expr { $from_branch ne $to_branch && $from_edge == $to_edge }]
}

# Hooks run inside a procedure of the flow, so the count is global.
set ::scan_lockups 0
proc lockup { chain data sender } {
  set block [ord::get_db_block]
  set name "scan_lockup_${chain}_[incr ::scan_lockups]"
  set latch [odb::dbInst_create $block [master_of sg13g2_dllrq_1] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$sender findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [tie_cell sg13g2_tiehi L_HI "${name}_reset" $sender]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  place_beside $latch $sender
  return $out
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous [lindex $scan_inputs $chain]
  set previous_branch {}
  set sender "NULL"
  set link 0
  set segments {}
  set order {}
  foreach unit $chain_units($chain) {
    set branch [lindex $unit 0]
    if { $sender != "NULL" && [needs_lockup $previous_branch $branch] } {
      set previous [lockup $chain $previous $sender]
      lappend order "scan_lockup_${chain}_$::scan_lockups"
    }
    if { $branch ne $previous_branch } {
      lappend segments [list $branch 0]
    }
    foreach inst [lindex $unit 3] {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst "scan_chain${chain}_[incr link]"]
      lappend order [$inst getName]
      set sender $inst
      lset segments end 1 [expr { [lindex $segments end 1] + 1 }]
    }
    set previous_branch $branch
  }

  set end [lindex $chain_ends $chain]
  set end_branch [clock_branch $end]
  if { $sender != "NULL" && [needs_lockup $previous_branch $end_branch] } {
    set previous [lockup $chain $previous $sender]
    lappend order "scan_lockup_${chain}_$::scan_lockups"
  }
  [$end findITerm SCE] connect $scan_enable
  [$end findITerm SCD] connect $previous
  lappend order [$end getName]

  puts $report "chain $chain from rx_data\[[expr { 16 + $chain }]\] to [$end getName], $link registers"
  foreach segment $segments {
    puts $report [format "  %-40s %-8s %5d" [lindex $segment 0 0] \
      [expr { [lindex $segment 0 1] ? "falling" : "rising" }] [lindex $segment 1]]
  }
  foreach entry $order {
    puts $report "    $entry"
  }
  utl::report [format "scan chain %d: %4d registers, %d branches, ends on %s" $chain $link \
    [llength $segments] [$end getName]]
}

# Registers outside the chains
# The low 16 TX registers shift the lanes' chains through their data inputs,
# so their own scan inputs are tied off.
set tied 0
foreach inst [lrange $tx_registers 0 15] {
  set low [tie_cell sg13g2_tielo L_LO "scan_tie_[incr tied]" $inst]
  [$inst findITerm SCE] connect $low
  [$inst findITerm SCD] connect $low
}
close $report
global_connect
utl::report "scan: [llength $registers] registers in $chain_count chains, $linked register runs kept whole, $::scan_lockups lockup latches, $tied TX registers tied, $spares spare registers left out"

# =============================================================================
# scan_chains.tcl : four scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------

# With every pin fixed the flow skips its first placement, and the chains
# need locations, so a quick placement without the pins is run here.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# A chain never ends on a synchronizer's first stage (register stage1 of
# frd_sync2), nor on a flop that already drives a port.
proc is_first_stage { inst } {
  return [string match {*stage1*} [$inst getName]]
}

proc drives_port { inst } {
  set net [[$inst findITerm Q] getNet]
  return [expr { $net != "NULL" && [llength [$net getBTerms]] > 0 }]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare registers (spare_*) stay off the chains with their inputs tied.
set flops {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCE] == "NULL" || [$master findMTerm SCD] == "NULL" } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
  } else {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
puts "Scan flops: [llength $flops], chains: $chain_count, spare registers left out: $spares"

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Each chain takes an upright stripe of the lane, in the order of its pins
# along the south edge. It climbs the half of the stripe on its scan-in side
# and comes back down the other half, in tiers of four rows walked in
# alternate directions, so both ends lie near the south edge.
proc pin_x { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc walk { cells tier upward } {
  set rows {}
  foreach cell $cells {
    dict lappend rows [expr {[lindex $cell 1] / $tier}] $cell
  }
  set order {}
  set leftward 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if { $leftward } {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set leftward [expr {!$leftward}]
  }
  return [expr {$upward ? $order : [lreverse $order]}]
}

set chains_by_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains_by_x [list $chain [pin_x "scan_in\[$chain\]"]]
}
set chains_by_x [lsort -integer -index 1 $chains_by_x]

set tier [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

array set chain_cells {}
set stripe 0
foreach entry $chains_by_x {
  lassign $entry chain scan_in_x
  set cells [lrange $flops [expr {$stripe * $per_chain}] [expr {($stripe + 1) * $per_chain - 1}]]
  set half [expr {[llength $cells] / 2}]
  set west [lrange $cells 0 [expr {$half - 1}]]
  set east [lrange $cells $half end]
  set scan_out_x [pin_x "scan_out\[$chain\]"]
  if { $scan_in_x > $scan_out_x } {
    set order [concat [walk $east $tier 1] [walk $west $tier 0]]
  } else {
    set order [concat [walk $west $tier 1] [walk $east $tier 0]]
  }
  set chain_cells($chain) [lmap cell $order { lindex $cell 2 }]
  incr stripe
}

# Chain ends
foreach chain [array names chain_cells] {
  set cells $chain_cells($chain)
  set last [expr {[llength $cells] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $cells $index]
    if { ![is_first_stage $inst] && ![drives_port $inst] } {
      break
    }
  }
  if { $index < $last } {
    set cells [concat [lreplace $cells $index $index] [list [lindex $cells $index]]]
  }
  set chain_cells($chain) $cells
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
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

set scan_enable [port_net scan_en]
foreach chain [lsort -integer [array names chain_cells]] {
  set previous [port_net "scan_in\[$chain\]"]
  set link 0
  foreach inst $chain_cells($chain) {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst "scan_chain${chain}_[incr link]"]
  }

  # The RTL ties scan_out low until stitching; the tie goes with its net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set iterms [$tie_net getITerms]
    if { [llength $iterms] == 1 } {
      set driver [[lindex $iterms 0] getInst]
      if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie_net
      }
    } elseif { [llength $iterms] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Chain $chain: [llength $chain_cells($chain)] flops, ends on [[lindex $chain_cells($chain) end] getName]"
}

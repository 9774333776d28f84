# =============================================================================
# floorplan.tcl : scan flops, lane size and signal pins
# =============================================================================

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# scan_replace crashes on this kit once the power grid exists, so the flops
# are swapped here. Chains are stitched after the first placement.
scan_replace

# -----------------------------------------------------------------------------
# Lane size
# -----------------------------------------------------------------------------

# The lane is sized from what placement will start with: the scan netlist,
# its ties and the macros, at LANE_UTILIZATION and LANE_ASPECT (height over
# width). The core is a whole number of sites and rows, inset from the lane
# edge by two sites and one row so that the outer rails stay inside the lane.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set inset_x [expr {2 * $site_width}]
set inset_y $row_height

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}

set lane_area [expr {$instance_area / ($::env(LANE_UTILIZATION) / 100.0)}]
set width  [expr {sqrt($lane_area / $::env(LANE_ASPECT))}]
set columns [expr {int(ceil(($width - 2 * $inset_x) / $site_width))}]
set width  [expr {$columns * $site_width + 2 * $inset_x}]
set rows   [expr {int(ceil(($lane_area / $width - 2 * $inset_y) / $row_height))}]
set height [expr {$rows * $row_height + 2 * $inset_y}]

proc microns { values } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $values { format %.3f [expr {$value / double($dbu)}] }]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [microns [list 0 0 $width $height]] \
  -core_area [microns [list $inset_x $inset_y [expr {$width - $inset_x}] [expr {$height - $inset_y}]]]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

puts [format "Lane %.2f x %.2f um, instances %.0f um2, utilization %.2f%%" \
  {*}[microns [list $width $height]] [expr {$instance_area / $dbu / $dbu}] \
  [expr {100.0 * $instance_area / (double($width) * $height)}]]

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

# Every signal pin is on the south edge, which faces the spine. Lane east is
# toward the spine centre in all four placements (the east lanes are
# mirrored), so the clock and controls come first from the east end,
# followed by the dealer's samples and the merge's tones, then flux and host.
# One scan-in and scan-out pair sits in each quarter for stitching by stripe.
proc bus_bits { port } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name eq $port } {
      lappend bits [list 0 $name]
    } elseif { [regexp {^(.+)\[([0-9]+)\]$} $name match base bit] && $base eq $port } {
      lappend bits [list $bit $name]
    }
  }
  if { $bits eq {} } {
    error "no port $port"
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $bits] { lindex $entry 1 }]
}

set pin_order {}
foreach port {
  clk rst_n test_mode scan_en
  smp_valid smp_ramp smp_chan smp_data
  tone_valid tone_data
  flux_req flux_chan flux_valid flux_data
  host_req host_we host_sel host_addr host_wdata host_ack host_rdata
} {
  lappend pin_order {*}[bus_bits $port]
}

set scan_in  [lreverse [bus_bits scan_in]]
set scan_out [lreverse [bus_bits scan_out]]
set quarter  [expr {[llength $pin_order] / 4.0}]
for {set chain 3} {$chain >= 0} {incr chain -1} {
  set at [expr {int(round(($chain + 0.5) * $quarter))}]
  set pin_order [linsert $pin_order $at [lindex $scan_in $chain] [lindex $scan_out $chain]]
}

set placed_ports [llength $pin_order]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [lsearch -exact $pin_order [$bterm getName]] < 0 } {
    error "port [$bterm getName] has no place in the pin order"
  }
}

# Pins sit on Metal2 tracks, evenly spread between 20 um margins.
set track 480
set margin [expr {20 * $dbu}]
set pitch [expr {(($width - 2 * $margin) / ($placed_ports - 1)) / $track * $track}]
set x [expr {($width - $margin) / $track * $track}]
foreach name $pin_order {
  place_pin -pin_name $name -layer Metal2 -location [list [expr {$x / double($dbu)}] 0] \
    -pin_size {0.24 1.0} -force_to_die_boundary
  incr x -$pitch
}
puts [format "Placed %d pins on the south edge at a %.2f um pitch" $placed_ports [expr {$pitch / double($dbu)}]]

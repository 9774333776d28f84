# ============================================================================
# pad_ring.tcl : IO ring of tamarin_frd
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr { double([$die dx]) / $dbu }]
set die_h [expr { double([$die dy]) / $dbu }]

# Pad supplies
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO rows
# IO cells start 140 um in from the die edge: 70 um of seal ring offset and
# the 70 um bond pad outside them.
set io_offset [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) }]
make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Supply plan
# The IO supply pairs sit among the 30 mA TX drivers, one pair for every
# four of them: four pairs on the east edge and three on the south edge.
# The core pads then feed the ring from the north and west edges, which
# carry only inputs.
set supply_share {
  sg13g2_IOPadVdd   {W 2 N 6 E 0 S 0}
  sg13g2_IOPadVss   {W 2 N 6 E 0 S 0}
  sg13g2_IOPadIOVdd {W 1 N 0 E 4 S 3}
  sg13g2_IOPadIOVss {W 1 N 0 E 4 S 3}
}

# Pads by port
set ::port_pad [dict create]
set supply [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  if { [dict exists $supply_share $master] } {
    dict lappend supply $master [$inst getName]
    continue
  }
  set net [[$inst findITerm pad] getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] != 1 } {
    error "pad [$inst getName] does not reach exactly one port"
  }
  dict set ::port_pad [[lindex [$net getBTerms] 0] getName] [$inst getName]
}

proc bus_bits { port width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$port\[$i\]"
  }
  return $bits
}

set rx_run [concat [bus_bits rx_data 24] rx_frame rx_ramp]
set tx_run [concat tx_frame [bus_bits tx_flux 2] [bus_bits tx_tone 24]]
set spi_run {spi_miso spi_mosi spi_cs_n spi_sck}
set test_run {scan_en test_mode}
set placed_ports [concat $rx_run rx_clk $tx_run tx_clk $spi_run $test_run rst_n clk_a clk_b]
foreach port [dict keys $::port_pad] {
  if { $port ni $placed_ports } {
    error "no pad side is planned for port $port"
  }
}

# Slots
# Every pad gets a slot of at least 81 um, so that no two pads abut and an IO
# filler always separates a supply pad from its neighbours.
set slot_min [expr { $::env(IO_WIDTH) + 1 }]
set row_start [expr { $io_offset + $::env(IO_LENGTH) }]
foreach {side length} [list S $die_w N $die_w W $die_h E $die_h] {
  set span [expr { $length - 2 * $row_start }]
  set count [expr { int(floor($span / $slot_min)) }]
  set pitch [expr { floor($span / $count) }]
  set ::slot_count($side) $count
  set slot_pitch($side) $pitch
  set slot_start($side) [expr { $row_start + floor(($span - $count * $pitch) / 2) }]
  for { set k 0 } { $k < $count } { incr k } {
    set ::slot($side,$k) ""
  }
}

proc take_slot { side k name } {
  if { $::slot($side,$k) ne "" } {
    error "slot $k on $side holds $::slot($side,$k), wanted for $name"
  }
  set ::slot($side,$k) $name
}

proc free_slots { side order } {
  set free {}
  for { set k 0 } { $k < $::slot_count($side) } { incr k } {
    if { $::slot($side,$k) eq "" } {
      lappend free $k
    }
  }
  if { $order eq "down" } {
    set free [lreverse $free]
  }
  return $free
}

proc pad_of { port } {
  if { ![dict exists $::port_pad $port] } {
    error "no pad found for port $port"
  }
  return [dict get $::port_pad $port]
}

# Clock pads at the centres
set centre_s [expr { $::slot_count(S) / 2 }]
take_slot S [expr { $centre_s - 2 }] [pad_of rst_n]
take_slot S [expr { $centre_s - 1 }] [pad_of clk_a]
take_slot S $centre_s                [pad_of clk_b]
take_slot W [expr { $::slot_count(W) / 2 }] [pad_of rx_clk]
take_slot E [expr { $::slot_count(E) / 2 }] [pad_of tx_clk]

# Supply pads by side
set side_supply [dict create]
foreach {master share} $supply_share {
  if { ![dict exists $supply $master] } {
    error "no $master pad found"
  }
  set names [lsort -dictionary [dict get $supply $master]]
  set wanted [tcl::mathop::+ {*}[dict values $share]]
  if { [llength $names] != $wanted } {
    error "[llength $names] $master pads found, $wanted planned"
  }
  dict for {side count} $share {
    dict set side_supply $side $master [lrange $names 0 [expr { $count - 1 }]]
    set names [lrange $names $count end]
  }
}

# Quiet neighbours for the clock pads
# An IO supply pad on either side of the south clock group keeps the TX and
# SPI output drivers away from the clock and reset inputs.
foreach {master k} [list sg13g2_IOPadIOVss [expr { $centre_s + 1 }] \
                         sg13g2_IOPadIOVdd [expr { $centre_s - 3 }]] {
  set names [dict get $side_supply S $master]
  take_slot S $k [lindex $names 0]
  dict set side_supply S $master [lrange $names 1 end]
}

# Kinds alternate along a side and are spread evenly over its free slots.
# On the south edge all but the last go among the TX drivers east of the
# clock group, and the last among the SPI and test pads west of it.
proc spread { side slots names } {
  set count [llength $names]
  set k 0
  foreach name $names {
    take_slot $side [lindex $slots [expr { int(($k + 0.5) * [llength $slots] / $count) }]] $name
    incr k
  }
}

foreach side {W N E S} {
  set names {}
  set lists [dict values [dict get $side_supply $side]]
  set depth [tcl::mathfunc::max {*}[lmap list $lists { llength $list }]]
  for { set k 0 } { $k < $depth } { incr k } {
    foreach master [dict keys $supply_share] {
      set name [lindex [dict get $side_supply $side $master] $k]
      if { $name ne "" } {
        lappend names $name
      }
    }
  }
  if { $names eq {} } {
    continue
  }
  set free [free_slots $side up]
  if { $side eq "S" } {
    set east [lmap k $free { expr { $k > $centre_s ? $k : [continue] } }]
    set west [lmap k $free { expr { $k < $centre_s - 2 ? $k : [continue] } }]
    spread S $east [lrange $names 0 end-1]
    spread S $west [lrange $names end end]
  } else {
    spread $side $free $names
  }
}

# Signal runs
# RX fills the west edge upwards and goes on along the north edge from its
# west end. TX fills the east edge downwards and goes on along the south edge
# from its east end. SPI and test pads lie west of the clock pads.
proc fill_run { ports slot_lists } {
  set free {}
  foreach {side order} $slot_lists {
    foreach k [free_slots $side $order] {
      lappend free [list $side $k]
    }
  }
  if { [llength $ports] > [llength $free] } {
    error "[llength $ports] pads for [llength $free] slots: $ports"
  }
  foreach port $ports place $free {
    if { $port eq "" } {
      break
    }
    take_slot {*}$place [pad_of $port]
  }
}

set west_slots {}
foreach k [free_slots S down] {
  if { $k < $centre_s - 2 } {
    lappend west_slots $k
  }
}
foreach port [concat $spi_run $test_run] k $west_slots {
  if { $port ne "" } {
    take_slot S $k [pad_of $port]
  }
}
fill_run $rx_run {W up N up}
fill_run $tx_run {E down S down}

# Placement
set rows {S IO_SOUTH N IO_NORTH W IO_WEST E IO_EAST}
foreach {side row} $rows {
  for { set k 0 } { $k < $::slot_count($side) } { incr k } {
    if { $::slot($side,$k) eq "" } {
      continue
    }
    set location [expr { $slot_start($side) + $k * $slot_pitch($side) }]
    place_pad -row $row -location $location $::slot($side,$k)
  }
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach {side row} $rows {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

set pads [dict values $::port_pad]
dict for {master names} $supply {
  lappend pads {*}$names
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]

# Port pins on Metal5
# The bond pads give each port a pin on TopMetal2, while signal nets stop at
# Metal5 on this chip, ports included. The bond pad carries the same 70 um
# square on every layer from Metal2 up, so each port pin moves down to its
# bond pad's Metal5.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] eq "TopMetal2" } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { $boxes eq {} } {
      continue
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $metal5 {*}$box
    }
    $moved setPlacementStatus FIRM
  }
}

remove_io_rows

# Pad table
foreach {side row} $rows {
  set line "$side:"
  for { set k 0 } { $k < $::slot_count($side) } { incr k } {
    append line " " [expr { $::slot($side,$k) eq "" ? "-" : $::slot($side,$k) }]
  }
  utl::report $line
}

# ============================================================================
# shift_hold.tcl : shift-mode hold repair on the shift constraints
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] lines.tcl]

# The tree stage's database with the shift constraints alone. No clock of
# this mode is generated, so both corners can share the session.
set ::clock_tree_built 1
file copy -force $::env(TOP_SHIFT_SDC) $::env(RESULTS_DIR)/4_cts_shift.sdc
load_design 4_cts.odb 4_cts_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

set block  [ord::get_db_block]
set margin $::env(TOP_SHIFT_HOLD_MARGIN)

proc worst_hold { scene } {
  return [expr { [sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9 }]
}

utl::report [format "shift hold before: %.3f ns at slow, %.3f ns at fast" [worst_hold slow] [worst_hold fast]]

# ----------------------------------------------------------------------------
# RX pin lines
# ----------------------------------------------------------------------------

# In shift mode the tester may change an RX pin at the clk_a edge at the
# pins, while clk_a reaches the RX capture and FIFO registers through the
# test mux about 3.5 ns later at slow. Each RX pin gets one delay line at
# its pad, ahead of every load but the lanes' scan lines, long enough for
# the worst hold of those loads at both corners plus the margin, and a
# buffer at the line's end drives the loads. The steps are a delay cell's
# early delay at each corner with a light load.
set step [dict create slow 0.55 fast 0.23]

proc top_hold { port scene } {
  set worst ""
  foreach path [find_timing_paths -path_delay min -from [get_ports $port] -scenes $scene \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set cells [get_cells -quiet -of_objects [get_property $path endpoint]]
    if { $cells ne "" && [get_property $cells ref_name] eq "frd_lane" } {
      continue
    }
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    error "$port reaches no register of the top in shift mode at $scene"
  }
  return $worst
}

set rx_ports {rx_frame rx_ramp}
for { set bit 0 } { $bit < 24 } { incr bit } {
  lappend rx_ports "rx_data\[$bit\]"
}
set rx_cells 0
set data_stages {}
foreach port $rx_ports {
  set stages 0
  set figures {}
  foreach scene {slow fast} {
    set slack [top_hold $port $scene]
    lappend figures $slack
    set need [expr { int(ceil(($margin - $slack) / [dict get $step $scene])) }]
    set stages [expr { max($stages, $need) }]
  }
  if { $stages <= 0 } {
    utl::report [format "%-12s hold %.3f ns at slow, %.3f ns at fast, no line" $port {*}$figures]
    continue
  }

  # The pad's net is released while the line goes in and kept afterwards
  # with the line, until antennas.tcl, since repair stops with RSZ-3006 on
  # a net whose loads are all kept. The buffer and its net are left to
  # repair, which stopped with ODB-0373 on a kept one.
  set net [[[pad_of $port] findITerm p2c] getNet]
  $net setDoNotTouch 0
  set loads {}
  foreach iterm [loads_of $net] {
    if { ![string match scan_in_delay_* [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  set name rx_in_delay_[string map {[ _ ] {}} $port]
  delay_line $net $loads $stages $name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_drive]
  set drive_net [odb::dbNet_create $block ${name}_drive_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $drive_net
  }
  [$buffer findITerm A] connect [$block findNet ${name}_[expr { $stages - 1 }]_net]
  [$buffer findITerm X] connect $drive_net
  set box [[lindex $loads 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr rx_cells [expr { $stages + 1 }]
  if { [string match rx_data* $port] } {
    lappend data_stages $stages
  }
  utl::report [format "%-12s hold %.3f ns at slow, %.3f ns at fast, %d delay cells and a buffer ahead of %d loads" \
    $port {*}$figures $stages [llength $loads]]
}
utl::report "RX pins: $rx_cells line cells"

# ----------------------------------------------------------------------------
# RX clock delay
# ----------------------------------------------------------------------------

# With the lines in, rx_clk would reach the RX registers some 4 ns before
# the data from the pins, and the setup half of the RX window would be
# spent (run B of d191b17, rx_data[8] 0.29 ns short with six cells). The
# rx_clk input of the test mux gets a line as long as the middle RX data
# line, which moves only the functional clock and centres the window on
# the lines at both corners. The derivation is in the specification's
# clocking section.
set rx_clk_cells [lindex [lsort -integer $data_stages] [expr { [llength $data_stages] / 2 }]]
set rx_mux [$block findInst u_test_clocks.u_mux_rx.u_cell]
set rx_pin [$rx_mux findITerm A0]
set rx_net [$rx_pin getNet]
delay_line $rx_net [list $rx_pin] $rx_clk_cells clk_rx_delay
utl::report "rx_clk: $rx_clk_cells delay cells ahead of the test mux"

# global_connect passes over kept cells, and the clock cells stay kept to
# the end, so their supplies are tied while they are released. The run of
# 7f97c86 left their supply pins on no net.
set clock_cells {}
for { set stage 0 } { $stage < $rx_clk_cells } { incr stage } {
  [$block findNet clk_rx_delay_${stage}_net] setSigType CLOCK
  lappend clock_cells [$block findInst clk_rx_delay_$stage]
}
foreach cell $clock_cells {
  $cell setDoNotTouch 0
}
global_connect
foreach cell $clock_cells {
  $cell setDoNotTouch 1
  foreach pin {VDD VSS} {
    if { [[$cell findITerm $pin] getNet] == "NULL" } {
      error "[$cell getName]/$pin is on no supply net"
    }
  }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Remaining holds
# ----------------------------------------------------------------------------

# Scan paths, the SPI pins and the paths between domains that share clk_a
# only in this mode. The functional constraints never see them.
utl::report [format "shift hold after the RX lines: %.3f ns at slow, %.3f ns at fast" [worst_hold slow] [worst_hold fast]]
repair_timing -hold -hold_margin $margin -verbose
global_connect
detailed_placement
estimate_parasitics -placement

set slow [worst_hold slow]
set fast [worst_hold fast]
utl::report [format "shift hold after repair: %.3f ns at slow, %.3f ns at fast" $slow $fast]
report_checks -path_delay min -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
file delete $::env(RESULTS_DIR)/4_cts_shift.sdc
utl::report "shift hold pass done"

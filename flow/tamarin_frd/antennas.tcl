# ============================================================================
# antennas.tcl : antenna repair once timing repair is done
# ============================================================================

# The nets and cells from the TX registers to their pads are kept from
# timing repair, whose two-corner view of the generated TX clocks is wrong,
# but antenna repair must reach them, and detailed routing repairs antennas
# again. They are released here, after the last timing repair of the flow,
# and the global routes' antennas are repaired as the flow would have.
unset_path_exceptions -to [get_ports {tx_clk tx_frame tx_flux[*] tx_tone[*]}]

set block [ord::get_db_block]
set released 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] && [$net getSigType] ne "CLOCK" } {
    $net setDoNotTouch 0
    incr released
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isDoNotTouch] && ![string match clk_* $name] && ![string match tx_clk_delay_* $name] } {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::report "$released TX path nets and cells released"

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

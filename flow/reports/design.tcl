# ============================================================================
# design.tcl : views, netlist, parasitics and constraints of one session
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_lib      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Cells, pads, SRAMs and lane view by corner
set corner_views {
  slow {slow_1p08V_125C  sg13g2_io_slow_1p08V_3p0V_125C  slow_1p08V_125C  slow}
  typ  {typ_1p20V_25C    sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C    typ}
  fast {fast_1p32V_m40C  sg13g2_io_fast_1p32V_3p6V_m40C  fast_1p32V_m55C  fast}
}
lassign [dict get $corner_views $corner] cell_corner pad_corner sram_corner lane_corner

set views [list $platform_lib/sg13g2_stdcell_$cell_corner.lib]
if {$level ne "frd_lane"} {
  lappend views $kit_lib/sg13g2_io/lib/$pad_corner.lib
}

# Sign-off reads the flow platform's SRAM view where the platform has one,
# and the kit's otherwise
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  set view $platform_lib/${sram}_$sram_corner.lib
  if {![file exists $view]} {
    set view $kit_lib/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  lappend views $view
}
if {$level eq "tamarin_frd"} {
  lappend views $::env(LANE_VIEWS)/frd_lane_$lane_corner.lib
}

foreach view $views {
  if {![file exists $view]} {
    error "reports: Liberty view $view not found"
  }
  read_liberty $view
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

# Flat: the four lanes are linked as the lane's netlist, each copy with the
# lane's own parasitics
set design [expr {$level eq "frd_lane" ? "frd_lane" : "tamarin_frd"}]
if {$level eq "flat"} {
  read_verilog $::env(LANE_NETLIST)
}
read_verilog $::env(NETLIST)
link_design $design

# The port budgets count from the mean clock arrival, which needs the tree
# and its parasitics before the SDC is read. A lane's parasitics are read
# once, because a second read_spef -path adds to the first.
read_spef $::env(SPEF)
if {$level eq "flat"} {
  foreach lane [get_cells u_lane*] {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc sdc/${design}_$mode.sdc

# Report header
set report [open $::env(REPORT).part w]
puts $report "level            $level"
puts $report "mode             $mode"
puts $report "corner           $cell_corner"
puts $report "netlist          [file normalize $::env(NETLIST)]"
puts $report "parasitics       [file normalize $::env(SPEF)]"
if {$level eq "flat"} {
  puts $report "lane_netlist     [file normalize $::env(LANE_NETLIST)]"
  puts $report "lane_parasitics  [file normalize $::env(LANE_SPEF)]"
}
foreach view $views {
  puts $report "view             $view"
}

# ============================================================================
# design.tcl : views, netlist, parasitics and constraints of one session
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common views.tcl]

set views [signoff_views $corner [expr {$level ne "frd_lane"}]]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
if {$level eq "tamarin_frd"} {
  lappend views $::env(LANE_VIEWS)/frd_lane_$corner.lib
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

# ============================================================================
# check_clock_mux.tcl : inactive plan clock and mux enable checks
# ============================================================================

# Usage: MODE=func_a|func_b NETLIST=<top netlist> LANE_LIB=<lane Liberty> [SDC=<file>]
#        sta -no_init -exit sdc/check_clock_mux.tcl
# In each functional mode only the active plan's clock may reach the core
# registers, and both enable-to-gate checks of u_clkmux must be timed.

set failed 0
proc verdict { ok text } {
  if { $ok } {
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

source [file join [file dirname [info script]] .. flow common views.tcl]
foreach view [signoff_views slow] {
  read_liberty $view
}
read_liberty $::env(LANE_LIB)
read_verilog $::env(NETLIST)
link_design tamarin_frd

set mode $::env(MODE)
if { [info exists ::env(SDC)] } {
  read_sdc $::env(SDC)
} else {
  read_sdc sdc/tamarin_frd_$mode.sdc
}

switch $mode {
  func_a { set active clk_a; set inactive clk_b; set own {u_clkmux.u_sync_b.* u_rst_b.*} }
  func_b { set active clk_b; set inactive clk_a; set own {u_clkmux.u_sync_a.* u_rst_a.*} }
  default { error "check_clock_mux: mode $mode has no plan clock" }
}

# Registers reached by the inactive plan
set core 0
set reached {}
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set synchronizer 0
  foreach pattern $own {
    if { [string match $pattern $cell] } {
      set synchronizer 1
    }
  }
  if { $synchronizer } {
    continue
  }
  if { $active in $names } {
    incr core
  }
  if { $inactive in $names } {
    lappend reached $cell
  }
}
verdict [expr { $core > 0 }] "$core registers clocked by $active in $mode"
verdict [expr { [llength $reached] == 0 }] \
  "[llength $reached] registers beyond its own synchronizers reached by $inactive [lrange $reached 0 4]"

# Enable-to-gate checks
foreach gate {u_clkmux.u_gate_a.u_cell u_clkmux.u_gate_b.u_cell} {
  foreach delay {max min} {
    set paths [find_timing_paths -to [get_pins $gate/GATE] -path_delay $delay]
    set slack [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none" }]
    verdict [expr { [llength $paths] > 0 }] "$gate/GATE $delay check timed, slack $slack ns"
  }
}

if { $failed > 0 } {
  puts "check_clock_mux: $failed failed"
  exit 1
}
puts "check_clock_mux: all passed"

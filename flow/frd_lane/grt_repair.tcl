# =============================================================================
# grt_repair.tcl : electrical repair and reports after global routing
# =============================================================================

source [file join [file dirname [info script]] lane_report.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Detoured nets
# -----------------------------------------------------------------------------

# Incremental global routing can leave a short net on a route of several
# millimetres: in d1, coef_word[2] (23 um between its pins) had 11.3 mm of
# guides and u_track's _05005_ 6.3 mm, which cost 1.3 ns of setup. A complete
# global route gave them their direct paths. The detours came with the
# incremental route around the removal of rebuffer chains. After each
# incremental block, nets whose guides exceed twenty times their pins'
# bounding box plus 300 um are counted, and the whole lane is routed again if
# any is found. Band nets that go round the SRAM column stay below nine times.
proc detoured_nets { block } {
  set found {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] < 2 } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr { [$box dx] + [$box dy] }]
    }
    if { $length > 20 * $span + 300000 } {
      lappend found [$net getName]
    }
  }
  return $found
}

# A setup repair made on the detours' parasitics is undone by the complete
# route (d1: -0.376 ns left at global routing), so setup is repaired once
# more on the new routes, and the count is taken again.
proc reroute_detours { block step } {
  set found [detoured_nets $block]
  puts "Detoured nets after $step: [llength $found] [lrange $found 0 9]"
  for { set round 1 } { [llength $found] > 0 && $round <= 3 } { incr round } {
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    puts "Detoured nets after complete global route $round: [llength [detoured_nets $block]]"
    global_route -start_incremental
    repair_timing_helper -setup
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set found [detoured_nets $block]
    puts "Detoured nets after setup repair $round: [llength $found] [lrange $found 0 9]"
  }
}

reroute_detours $block "the stock repair"

# -----------------------------------------------------------------------------
# Rebuffer chains
# -----------------------------------------------------------------------------

# The stock setup repair can string dozens of rebuffer cells along one net
# and stop on it: in r1, 27 of them (2.9 ns) between u_track.word_hold and
# phase_sum[16], whose ECO rounds then ended at -0.185 ns. Left out of the
# stock repair, the move cost the lane 0.45 ns at global routing (r3). Every
# rebuffer cell that drives or is driven by another one alone is removed
# here, and setup is repaired again without the move.
proc single_sink { net } {
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  return [expr {[llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : ""}]
}

set chained {}
foreach inst [$block getInsts] {
  if { ![string match rebuffer* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set next [single_sink $output]
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  set previous [expr {$driver == "NULL" ? "" : [$driver getInst]}]
  if { ($next ne "" && [string match rebuffer* [$next getName]])
       || ($previous ne "" && [string match rebuffer* [$previous getName]] && [single_sink $input] ne "") } {
    lappend chained [$inst getName]
  }
}
puts "Rebuffer cells in chains: [llength $chained]"
if { [llength $chained] > 0 } {
  global_route -start_incremental
  remove_buffers {*}$chained
  set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizeup,swap,clone,split"
  estimate_parasitics -global_routing
  repair_timing_helper -setup
  detailed_placement
  global_route -end_incremental
  reroute_detours $block "the rebuffer chains"
}

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# Hold repair runs after the stock repair_design and puts weak delay cells in
# front of SRAM inputs, whose Liberty limit is 0.6 ns of slew (0.75 ns was
# seen). One more pass of repair_design, with the routes, mends them before
# detailed routing. Nets that detour from below the SRAM column to the band
# reach 1.6 ns of slew at the slow corner, which is inside the cells' 2.5 ns
# limit but leaves the band's gate too slow for the SRAM pin behind it, so
# this pass buffers every edge slower than 1.0 ns.
set_max_transition 1.0 [current_design]
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The new buffers and sizes move some hold paths, so hold is repaired again
# with its margin, at both corners.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

reroute_detours $block "electrical and hold repair"

# Diodes at the lane and SRAM inputs, after the last repair that adds cells
source [file join [file dirname [info script]] diodes.tcl]
global_route -start_incremental
lane_diodes $block
detailed_placement
global_route -end_incremental

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
global_connect
estimate_parasitics -global_routing
if { [llength [detoured_nets $block]] > 0 } {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
}
set left [detoured_nets $block]
if { [llength $left] > 0 } {
  error "detoured nets left after global routing: $left"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_grt_antennas.log

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

lane_clock_report  $::env(REPORTS_DIR)/5_grt_clock.rpt
lane_timing_report $::env(REPORTS_DIR)/5_grt_timing.rpt

# =============================================================================
# eco.tcl : timing repair of the routed lane at sign-off's parasitics
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

load_design $::env(LANE_ECO_ODB) 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]

set stem $::env(RESULTS_DIR)/$::env(LANE_ECO_STEM)
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

proc connections { inst } {
  set pins [list [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [connections $inst]
}

# The resizer needs global routes for the nets that it changes (it crashed
# without them), so a global route is made first. Setup is mended by sizes
# and pin swaps only, so that the parasitics just read stay true of every
# net, and hold by delay cells, whose new nets are timed on their global
# routes. The margins are small, because these are sign-off's parasitics.
remove_fillers
source [file join [file dirname [info script]] global_route.tcl]
pin_access
global_route -start_incremental
repair_timing -setup -setup_margin $::env(LANE_ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin $::env(LANE_ECO_HOLD_MARGIN) -verbose

# A macro output over its capacitance limit at sign-off's parasitics gets a
# buffer beside its pin (d1: u_sram_coef A_DOUT[35], 72.6 fF against 64 fF,
# to coef_word[35] 711 um away). The resizer can't size a macro pin, and
# repair_design on read parasitics left the pin as it was.
with_output_to_variable capacitance { report_check_types -max_capacitance -violators }
set index 0
foreach line [split $capacitance \n] {
  if { ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> owner pin] } {
    continue
  }
  set inst [$block findInst [string map {\\ {}} $owner]]
  if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
  set y [expr { [$box yMin] / 1000.0 - 3.0 }]
  incr index
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name eco_capacitance_$index -net_name eco_capacitance_net_$index
  puts "ECO: buffered $owner/$pin at $x $y"
}

# Repairs can put a new cell in front of an SRAM input or behind an input
# pin, and it gets its diode here.
source [file join [file dirname [info script]] diodes.tcl]
lane_diodes $block

# Changed cells are legalized with every other cell locked in place.
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [connections $inst] } {
    lappend touched $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "ECO: [llength $touched] cells resized, swapped or added"

source [file join [file dirname [info script]] cut_pairs.tcl]
set pairs [cut_pairs $block]
puts "Cut pairs at the minimum space: [llength $pairs] $pairs"
if { [llength $touched] == 0 && [llength $pairs] == 0 } {
  exit
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Only the nets of the changed cells are routed again.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(LANE_ECO_STEM)_drc.rpt -verbose 1]
detailed_route {*}$route_args
reroute_cut_pairs $block $route_args
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if { [llength [cut_pairs $block]] > 0 } {
  error "antenna repair left cut pairs at the minimum space: [cut_pairs $block]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/$::env(LANE_ECO_STEM)_antennas.log

orfs_write_db $::env(RESULTS_DIR)/$::env(LANE_ECO_ODB)
close [open $::env(RESULTS_DIR)/$::env(LANE_ECO_ODB).changed w]

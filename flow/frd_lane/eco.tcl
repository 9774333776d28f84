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

if { [llength $touched] == 0 } {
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
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/$::env(LANE_ECO_STEM)_antennas.log

orfs_write_db $::env(RESULTS_DIR)/$::env(LANE_ECO_ODB)
close [open $::env(RESULTS_DIR)/$::env(LANE_ECO_ODB).changed w]

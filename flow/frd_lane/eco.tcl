# =============================================================================
# eco.tcl : setup repair of the routed lane at sign-off's parasitics
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] lane_report.tcl]

load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics of each corner
# -----------------------------------------------------------------------------

# The kit's extraction rules are nominal. Sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one, and the
# flow's own timing with nominal parasitics read 0.27 ns better at the slow
# corner than sign-off did. So each corner is extracted and scaled here.
define_process_corner -ext_model_index 0 X

proc corner_parasitics { stem } {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

corner_parasitics 5_4_eco_before
lane_timing_report $::env(REPORTS_DIR)/5_4_eco_before.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Setup is mended by sizes and pin swaps only, so that the parasitics just
# read stay true of every net. The margin covers the routes, which change a
# little below.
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
# without them), so a global route is made first.
remove_fillers
source [file join [file dirname [info script]] global_route.tcl]
pin_access
global_route -start_incremental
repair_timing -setup -setup_margin $::env(LANE_ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose

# Hold is mended with delay cells, whose new nets are timed on their global
# routes until they are routed. The margin is small, because these are
# sign-off's own parasitics.
repair_timing -hold -hold_margin $::env(LANE_ECO_HOLD_MARGIN) -verbose

# Resized, swapped and new cells are legalized with every other cell locked
# in place.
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

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The router stops on wires of its own that it reads back from the database
# (DRT-1010, a non-orthogonal wire on 21 nets that the ECO did not touch),
# so after any change every signal and clock net is routed again from the
# guides of this session, with up to five rounds of antenna repair.
if { [llength $touched] > 0 } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

corner_parasitics 5_4_eco_after
lane_timing_report $::env(REPORTS_DIR)/5_4_eco_after.rpt
lane_clock_report  $::env(REPORTS_DIR)/5_4_eco_clock.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# =============================================================================
# eco_parasitics.tcl : sign-off's parasitics and timing of the routed lane
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] lane_report.tcl]

# Extraction drops the router's patches from the wires in memory (Metal2
# minimum area, and DRT-1010 when the router reads them back), so this
# session writes parasitics and reports, and never the database.
load_design $::env(LANE_ECO_ODB) 5_route.sdc

set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics of each corner
# -----------------------------------------------------------------------------

# The kit's extraction rules are nominal. Sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one, and the
# flow's own timing with nominal parasitics read 0.27 ns better at the slow
# corner than sign-off did. adjust_rc scales by its factor over the last one
# that it applied, so it is set back to 1 before each extraction (without
# that, a second extraction in one session read 1.27 times the capacitance).
define_process_corner -ext_model_index 0 X

set stem $::env(RESULTS_DIR)/$::env(LANE_ECO_STEM)
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1 -cc_factor 1 -gndc_factor 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef ${stem}_$corner.spef
  read_spef -corner $corner ${stem}_$corner.spef
}

lane_timing_report $::env(REPORTS_DIR)/$::env(LANE_ECO_STEM)_timing.rpt
lane_clock_report  $::env(REPORTS_DIR)/$::env(LANE_ECO_STEM)_clock.rpt

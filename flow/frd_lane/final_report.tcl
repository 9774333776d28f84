# =============================================================================
# final_report.tcl : timing and clocks of the routed lane
# =============================================================================

source [file join [file dirname [info script]] lane_report.tcl]

lane_clock_report  $::env(REPORTS_DIR)/6_final_clock.rpt
lane_timing_report $::env(REPORTS_DIR)/6_final_timing.rpt

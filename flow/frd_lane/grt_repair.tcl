# =============================================================================
# grt_repair.tcl : electrical repair and reports after global routing
# =============================================================================

source [file join [file dirname [info script]] lane_report.tcl]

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

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
global_connect
estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/5_grt_antennas.log

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

lane_clock_report  $::env(REPORTS_DIR)/5_grt_clock.rpt
lane_timing_report $::env(REPORTS_DIR)/5_grt_timing.rpt

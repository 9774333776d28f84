# ============================================================================
# place_report.tcl : slow-corner setup timing of a placement step
# ============================================================================

# The step is named after the log that the flow is writing at the time.
set stage  [file rootname [file rootname [file tail [lindex [glob $::env(LOG_DIR)/3_*.tmp.log] 0]]]]
set report $::env(REPORTS_DIR)/${stage}_timing.rpt

set slow  [sta::find_scene slow]
set worst [expr { [sta::worst_slack_scene $slow max] * 1e9 }]
set total [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e9 }]

set stream [open $report w]
puts $stream [format "%s slow corner: worst setup slack %.3f ns, total negative slack %.3f ns" \
  $stage $worst $total]
close $stream
utl::report [format "%s slow corner: WNS %.3f ns, TNS %.3f ns" $stage [expr { min(0.0, $worst) }] $total]

report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 3 >> $report

# Supplies of placement's new cells
# Buffers from placement and repair arrive without supply connections, and
# the placed top is read by the checks before any later stage connects them.
global_connect

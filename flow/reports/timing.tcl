# ============================================================================
# timing.tcl : slack report of one level, mode and corner
# ============================================================================

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set paths  $::env(PATHS)
if {$level ni {frd_lane tamarin_frd flat} || $mode ni {func_a func_b shift} || $corner ni {slow fast}} {
  error "timing: unknown level $level, mode $mode or corner $corner"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "timing: parasitic annotation report not read"
}
puts $report "annotation       $unannotated drivers without parasitics"

# ----------------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------------

set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]

foreach {kind check} {max setup min hold} {
  puts $report "==== $check"
  set timed {}
  foreach group $groups {
    set worst ""
    set total 0.0
    set endpoints 0
    set violating 0
    foreach end [find_timing_paths -path_delay $kind -path_group [list $group] \
                   -group_path_count 10000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        error "timing: slack '$slack' of a $check path in group $group not read"
      }
      incr endpoints
      if {$slack < 0} {
        incr violating
        set total [expr {$total + $slack}]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$endpoints == 0} {
      continue
    }
    lappend timed $group
    puts $report [format "group  %-16s  wns %8.3f  tns %9.3f  endpoints %6d  violating %6d" \
      [string map {" " _} $group] $worst $total $endpoints $violating]
  }
  if {$timed eq ""} {
    error "timing: no $check path timed in $level $mode $corner"
  }

  foreach group $timed {
    puts $report "==== $check paths [string map {" " _} $group]"
    sta::redirect_string_begin
    report_checks -path_delay $kind -path_group [list $group] -group_path_count $paths -endpoint_path_count 1 \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3
    puts $report [sta::redirect_string_end]
  }
}

puts $report "==== end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)

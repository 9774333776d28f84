# ============================================================================
# lane_credit.tcl : lane clock insertion credited to the rst_n arc
# ============================================================================

# The lane's Liberty view times rst_n against its clock pin, so its setup
# arc is the lane's reset path less the lane's own clock insertion, and a
# bound set with -ignore_clock_latency cannot take that insertion back. The
# credit is the view's late insertion (max_clock_tree_path, rising clock)
# and a fixed allowance. The allowance is what the view leaves out: in run
# s20 the flat netlist read 1.318 ns more than the view at u_lane1/rst_n
# where the view's insertion was 1.12 ns (0.20 ns of sign-off parasitics and
# input slew inside the lane), and 0.13 ns lies between the ECO's and
# sign-off's extraction of the top.
#
# As a script: tclsh lane_credit.tcl LIBERTY [CLOCK_PIN RESET_PIN]

set lane_credit_allowance 0.33

# One scalar value of a timing group of a pin
proc liberty_value { text pin timing_type table } {
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "lane_credit: no pin $pin in the view"
  }
  set end [string first "    pin(" $text [expr { $start + 1 }]]
  if { $end < 0 } {
    set end [string length $text]
  }
  set body [string range $text $start $end]
  foreach group [lrange [split [string map [list "timing()" \x01] $body] \x01] 1 end] {
    if { ![regexp "timing_type : $timing_type;" $group] } {
      continue
    }
    if { [regexp "$table\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" $group -> value] } {
      return $value
    }
    error "lane_credit: $pin $timing_type has no scalar $table"
  }
  error "lane_credit: $pin has no $timing_type arc in the view"
}

proc lane_reset_credit { liberty { clock clk } { reset rst_n } } {
  set channel [open $liberty]
  set text [read $channel]
  close $channel

  # The credit stands only while the arc is taken against the lane clock
  set arc [liberty_value $text $reset setup_rising rise_constraint]
  set insertion [liberty_value $text $clock max_clock_tree_path cell_rise]
  set credit [expr { $insertion + $::lane_credit_allowance }]
  puts [format "lane_credit: %s setup arc %.3f ns, %s insertion %.3f ns, allowance %.3f ns, credit %.3f ns (%s)" \
    $reset $arc $clock $insertion $::lane_credit_allowance $credit [file tail $liberty]]
  return $credit
}

if { [info exists argv0] && [file tail $argv0] eq [file tail [info script]] } {
  if { [llength $argv] ni {1 3} } {
    puts stderr "usage: tclsh lane_credit.tcl LIBERTY \[CLOCK_PIN RESET_PIN\]"
    exit 2
  }
  if { [catch { lane_reset_credit {*}$argv } message] } {
    puts stderr $message
    exit 1
  }
}

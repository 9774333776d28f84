# ============================================================================
# clock_report.tcl : core insertion, skew and TX window of one mode
# ============================================================================

# Usage: MODE=func_a CORNER=slow ODB=<db> SPEF=<spef> LANE_VIEWS=<dir>
#        openroad -no_init -exit clock_report.tcl
# One corner is loaded per session, because with several the generated TX
# clocks take a mix of the corners' latencies.

set corner $::env(CORNER)
set mode   $::env(MODE)
source [file join [file dirname [info script]] .. common views.tcl]

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------

foreach view [signoff_views $corner] {
  read_liberty $view
}
read_liberty $::env(LANE_VIEWS)/frd_lane_$corner.lib
read_db $::env(ODB)
read_sdc sdc/tamarin_frd_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set clock [expr { $mode eq "func_b" ? "clk_b" : "clk_a" }]
set block [ord::get_db_block]

# Lane insertion from the lane's own view at this corner
set stream [open $::env(LANE_VIEWS)/frd_lane_$corner.lib]
set text [read $stream]
close $stream
set insertion {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  regexp $pattern $text -> value
  lappend insertion $value
}

# ----------------------------------------------------------------------------
# Core sinks
# ----------------------------------------------------------------------------

# Clock pins below the core clock OR, through buffers, inverters and gates.
# Skew is taken between the late arrivals, so that the timing derates do
# not count as skew. A lane's registers span its view's earliest and latest
# clock tree paths after the late arrival at its pin.
set sinks {}
set pending [list [[[$block findInst u_clkmux.u_or.u_cell] findITerm X] getNet]]
while { $pending ne {} } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      lappend pending [[$cell findITerm X] getNet]
    } elseif { [string match sg13g2_inv_* $master] } {
      lappend pending [[$cell findITerm Y] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      lappend pending [[$cell findITerm GCLK] getNet]
    } elseif { [string match sg13g2_mux2_* $master] } {
      lappend pending [[$cell findITerm X] getNet]
    } elseif { [[$cell getMaster] isBlock] || [string match sg13g2_*df* $master] } {
      lappend sinks $iterm
    }
  }
}

proc window { pin clock } {
  sta::redirect_string_begin
  report_arrival [get_pins $pin]
  set text [sta::redirect_string_end]
  if { [regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late] } {
    return [list $early $late]
  }
  return {}
}

set top_early {}
set top_late {}
set lane_early {}
set lane_late {}
foreach iterm $sinks {
  set cell [$iterm getInst]
  set figures [window "[$cell getName]/[[$iterm getMTerm] getName]" $clock]
  if { $figures eq {} } {
    continue
  }
  set late [lindex $figures 1]
  if { [[$cell getMaster] isBlock] } {
    lappend lane_early [expr { $late + [lindex $insertion 0] }]
    lappend lane_late  [expr { $late + [lindex $insertion 1] }]
  } else {
    lappend top_early $late
    lappend top_late $late
  }
}

proc span { early late } {
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
lassign [span $top_early $top_late] top_min top_max
lassign [span $lane_early $lane_late] lane_min lane_max
lassign [span [concat $top_early $lane_early] [concat $top_late $lane_late]] all_min all_max

puts [format "%-7s %-5s %-5s top registers  %4d  insertion %.3f to %.3f ns, spread %.3f ns" \
  $mode $corner $clock [llength $top_late] $top_min $top_max [expr { $top_max - $top_min }]]
puts [format "%-7s %-5s %-5s lane registers %4d  insertion %.3f to %.3f ns (lane view %.3f to %.3f)" \
  $mode $corner $clock [llength $lane_late] $lane_min $lane_max {*}$insertion]
puts [format "%-7s %-5s %-5s core           insertion at most %.3f ns, skew %.3f ns" \
  $mode $corner $clock $all_max [expr { $all_max - $all_min }]]

# ----------------------------------------------------------------------------
# TX window
# ----------------------------------------------------------------------------

set tx_ports [get_ports {tx_tone[*] tx_frame tx_flux[*]}]
set tx_worst {}
foreach {check name} {max setup min hold} {
  set worst ""
  set where ""
  foreach path [find_timing_paths -path_delay $check -to $tx_ports -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "%-7s %-5s %-5s TX pins %-5s worst slack %.3f ns at %s" $mode $corner $clock $name $worst $where]
  lappend tx_worst $worst
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Core insertion and skew limits of the specification, in ns
set insertion_limit 6.0
set skew_limit      0.6

set skew [expr { $all_max - $all_min }]
set failed [expr { $all_max > $insertion_limit || $skew > $skew_limit || [llength $lane_late] == 0
                   || [tcl::mathfunc::min {*}$tx_worst] < 0.0 }]
puts [format "%-7s %-5s %-5s verdict        insertion %.3f of %.1f ns, skew %.3f of %.1f ns, TX slack %.3f ns: %s" \
  $mode $corner $clock $all_max $insertion_limit $skew $skew_limit [tcl::mathfunc::min {*}$tx_worst] \
  [expr { $failed ? "FAIL" : "PASS" }]]
if { $failed } {
  exit 1
}

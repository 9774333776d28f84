# ============================================================================
# flat_timing.tcl : timing across the hierarchy, one mode and corner
# ============================================================================
#
# Usage: MODE=func_a CORNER=slow TOP_NETLIST=<v> TOP_SPEF=<spef>
#        LANE_NETLIST=<v> LANE_SPEF=<spef> [EXTRA=<tcl>]
#        sta -no_init -exit flow/common/flat_timing.tcl
#
# Reads the top's and the lane's final netlists, links them into one design
# with the four lanes as netlists rather than views, and annotates each
# copy of the lane with the lane's own parasitics. Then it reports, under
# the mode's sign-off constraints:
#   - worst setup and hold slack over every path, lanes included;
#   - in func_a and func_b, the core clock's insertion delay from its pad
#     through the clock mux to every flip-flop and SRAM clock pin of the top
#     and the lanes (limit 6.0 ns), and the core skew, the spread of those
#     insertion delays (limit 0.6 ns). The timing derates are taken off for
#     this part, so that they do not count as skew.
# The last line is the verdict, PASS or FAIL; a report that cannot be read
# stops the script with an error, which is a failure too. EXTRA names a
# Tcl file that is read after the constraints, for the negative cases.
# One corner is loaded per session.

set mode   $::env(MODE)
set corner $::env(CORNER)
source [file join [file dirname [info script]] views.tcl]
if { $corner ni {slow fast} || $mode ni {func_a func_b shift} } {
  error "flat_timing: unknown mode $mode or corner $corner"
}

# Limits of the specification, in ns
set insertion_limit 6.0
set skew_limit      0.6

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach view [signoff_views $corner] {
  read_liberty $view
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tamarin_frd

set lanes [get_cells -quiet u_lane*]
if { [llength $lanes] != 4 } {
  error "flat_timing: [llength $lanes] lanes linked, 4 expected"
}
foreach lane $lanes {
  if { [get_property $lane is_hierarchical] != 1 } {
    error "flat_timing: [get_full_name $lane] is not linked to the lane netlist"
  }
}

read_sdc sdc/tamarin_frd_$mode.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(EXTRA)] && $::env(EXTRA) ne "" } {
  source $::env(EXTRA)
}

read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# Every driver of a routed net must carry parasitics. Ports, the pads'
# outer pins, whose wires lie outside the die, and outputs that drive
# nothing are the only ones allowed without.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
  puts $annotation
  error "flat_timing: parasitic annotation report not read"
}
set unannotated 0
set names [lrange [split [string range $annotation [string first "unannotated drivers" $annotation] end] "\n"] 1 end]
foreach name $names {
  set name [string trim $name]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  if { [get_ports -quiet $name] ne "" } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    error "flat_timing: unannotated driver $name is neither a port nor a pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
       || [string match */pad $name] } {
    continue
  }
  puts "unannotated driver $name"
  incr unannotated
}
if { $unannotated > 0 } {
  set failed_annotation 1
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set failed [info exists failed_annotation]
set label [format "%-7s %-5s" $mode $corner]

proc worst { kind } {
  sta::redirect_string_begin
  report_worst_slack -$kind -digits 3
  set text [sta::redirect_string_end]
  if { ![regexp {worst slack\s+(?:max\s+|min\s+)?(-?[0-9.]+|INF)} $text -> value] } {
    error "flat_timing: worst $kind slack not read from '$text'"
  }
  return $value
}

proc violators { kind } {
  set count 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    incr count
  }
  return $count
}

foreach {kind name} {max setup min hold} {
  set value [worst $kind]
  if { $value eq "INF" } {
    puts "$label $name no path timed"
    set failed 1
    continue
  }
  set count [expr { $value < 0 ? [violators $kind] : 0 }]
  puts [format "%s %-5s worst slack %7.3f ns, %d endpoints below 0" $label $name $value $count]
  if { $value < 0 } {
    set failed 1
    sta::redirect_string_begin
    report_checks -path_delay $kind -format end -group_path_count 10
    puts [sta::redirect_string_end]
  }
}
puts "$label parasitics: $unannotated routed drivers without annotation, $listed listed"

# ----------------------------------------------------------------------------
# Core insertion and skew
# ----------------------------------------------------------------------------

if { $mode ne "shift" } {
  set clock [expr { $mode eq "func_a" ? "clk_a" : "clk_b" }]
  unset_timing_derate
  # Flip-flops and SRAM clock pins behind the mux. The mux's enable
  # synchronizers and the clk_a and clk_b reset synchronizers are clocked
  # ahead of it, and lockup latches are not core registers.
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if { ![string match u_clkmux.* $name] && ![string match u_rst_a.* $name] && ![string match u_rst_b.* $name] } {
      lappend sinks $pin
    }
  }
  set lane_sinks 0
  set top_sinks 0
  set other_sinks 0
  set low ""
  set high ""
  set low_pin ""
  set high_pin ""
  # Latest arrival of the clock's rising edge at each clock pin, from the
  # clock's source at its pad. A falling-edge register counts by the same
  # rising edge of the clock net.
  foreach pin $sinks {
    set name [get_full_name $pin]
    set late ""
    sta::redirect_string_begin
    report_arrival $pin
    set text [sta::redirect_string_end]
    if { ![regexp "\\($clock \\^\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late]
         && ![regexp "\\($clock \\^\\) f -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late] } {
      incr other_sinks
      continue
    }
    if { [string match u_lane* $name] } {
      incr lane_sinks
    } else {
      incr top_sinks
    }
    if { $low eq "" || $late < $low } {
      set low $late
      set low_pin $name
    }
    if { $high eq "" || $late > $high } {
      set high $late
      set high_pin $name
    }
  }
  if { $lane_sinks == 0 || $top_sinks == 0 } {
    error "flat_timing: $clock reaches $top_sinks top and $lane_sinks lane clock pins"
  }
  set skew [expr { $high - $low }]
  puts [format "%s core  %s reaches %d top and %d lane clock pins, %d listed pins are on other clocks" \
    $label $clock $top_sinks $lane_sinks $other_sinks]
  puts [format "%s core  earliest %.3f ns at %s" $label $low $low_pin]
  puts [format "%s core  latest   %.3f ns at %s" $label $high $high_pin]
  puts [format "%s core  insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $label $high $insertion_limit $skew $skew_limit]
  if { $high > $insertion_limit || $skew > $skew_limit } {
    set failed 1
  }
}

puts "$label verdict [expr { $failed ? {FAIL} : {PASS} }]"
if { $failed } {
  exit 1
}

# ============================================================================
# netlist_check.tcl : hand-off netlist, SPEF and SDC against sign-off
# ============================================================================

source [file dirname [info script]]/libraries.tcl

set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set tolerance $::env(TOLERANCE_NS)
set name      [expr { [info exists ::env(LABEL)] ? $::env(LABEL) : $level }]
set label     [format "%-13s %-6s %-4s" $name $mode $corner]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if { $level eq "tamarin_frd" } {
  read_abstracts $::env(LANE_LEF)
  read_liberty $::env(LANE_VIEW)
} else {
  read_abstracts
}
read_corner_libraries $corner
read_verilog $::env(NETLIST)
link_design $level

# Parasitics come before the constraints, whose port budgets count from the
# mean clock arrival at the registers
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every driver of a loaded net must carry parasitics. Ports and the pads'
# outer pins, whose wires lie outside the die, are the only exceptions.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
  puts $annotation
  error "netlist_check: parasitic annotation report not read"
}
set unannotated {}
set start [string first "unannotated drivers" $annotation]
foreach name [lrange [split [string range $annotation $start end] "\n"] 1 end] {
  set name [string trim $name]
  if { $name eq "" || [string match "Found *" $name] || [get_ports -quiet $name] ne ""
       || [string match */pad $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    error "netlist_check: unannotated driver $name is neither a port nor a pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    lappend unannotated $name
  }
}
puts "$label parasitics: [llength $unannotated] loaded drivers without annotation, $listed listed"
set failed [expr { [llength $unannotated] > 0 }]
if { $failed } {
  puts "$label FAIL unannotated: [lrange $unannotated 0 9]"
}

# ----------------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------------

# The worst path to each endpoint in each path group, keyed by endpoint and
# startpoint as sign-off lists them
proc endpoint_slack { kind } {
  set table {}
  foreach end [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1] {
    set key [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    set slack [get_property $end slack]
    if { ![dict exists $table $key] || $slack < [dict get $table $key] } {
      dict set table $key $slack
    }
  }
  return $table
}

set found [dict create max [endpoint_slack max] min [endpoint_slack min]]

# Where another startpoint is worst here, the path that sign-off listed is
# timed on its own
proc pair_slack { kind startpoint endpoint } {
  set start [get_ports -quiet $startpoint]
  set side -from
  if { $start eq "" } {
    set start [get_pins -quiet $startpoint]
    set side -through
  }
  set end [get_ports -quiet $endpoint]
  if { $end eq "" } {
    set end [get_pins -quiet $endpoint]
  }
  if { $start eq "" || $end eq "" } {
    return ""
  }
  set worst ""
  foreach path [find_timing_paths $side $start -to $end -path_delay $kind -group_path_count 100] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Sign-off's endpoint table
# ----------------------------------------------------------------------------

# Every worst path that sign-off listed, by endpoint and startpoint

set detail [open $::env(DETAIL) w]
puts $detail "kind\tcheck\tendpoint\tstartpoint\tsignoff\thandoff"
set rows 0
set misses 0
set listed {}
set worst(plain) 0.0
set worst(lane) 0.0
set count(plain) 0
set count(lane) 0
set file [open $::env(SIGNOFF_TSV) r]
while { [gets $file line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] ne "slack" } {
    continue
  }
  if { [llength $fields] != 7 } {
    error "netlist_check: unread sign-off row '$line'"
  }
  lassign $fields - kind check - expected endpoint startpoint
  incr rows
  set class [expr { [regexp {^u_lane\d/} $endpoint] || [regexp {^u_lane\d/} $startpoint] ? "lane" : "plain" }]
  set key [list $endpoint $startpoint]
  dict set listed $kind $key 1
  if { [dict exists $found $kind $key] } {
    set slack [dict get $found $kind $key]
  } else {
    set slack [pair_slack $kind $startpoint $endpoint]
  }
  if { $slack eq "" } {
    puts $detail [join [list $kind $check $endpoint $startpoint $expected -] "\t"]
    if { [incr misses] <= 20 } {
      puts "$label FAIL $kind $check at $endpoint from $startpoint: sign-off slack $expected, no path here"
    }
    continue
  }
  puts $detail [join [list $kind $check $endpoint $startpoint $expected $slack] "\t"]
  set difference [expr { $slack - $expected }]
  incr count($class)
  if { abs($difference) > abs($worst($class)) } {
    set worst($class) $difference
  }
  if { abs($difference) > $tolerance } {
    if { [incr misses] <= 20 } {
      puts [format "%s FAIL %s %s at %s from %s: sign-off %.3f, here %.3f ns" \
        $label $kind $check $endpoint $startpoint $expected $slack]
    }
  }
}
close $file
close $detail
if { $rows == 0 } {
  error "netlist_check: no slack rows in $::env(SIGNOFF_TSV)"
}
if { $misses > 20 } {
  puts "$label FAIL [expr { $misses - 20 }] more endpoints beyond the limit, listed in $::env(DETAIL)"
}
if { $misses > 0 } {
  set failed 1
}

set unlisted 0
foreach kind {max min} {
  foreach key [dict keys [dict get $found $kind]] {
    if { ![dict exists $listed $kind $key] } {
      incr unlisted
    }
  }
}

if { $level eq "tamarin_frd" } {
  puts [format "%s %d paths off the lane pins, largest difference %+.4f ns (limit %.3f)" \
    $label $count(plain) $worst(plain) $tolerance]
  puts [format "%s %d paths through lane pins, largest difference %+.4f ns (limit %.3f)" \
    $label $count(lane) $worst(lane) $tolerance]
} else {
  puts [format "%s %d paths, largest difference %+.4f ns (limit %.3f)" \
    $label $count(plain) $worst(plain) $tolerance]
}
puts "$label $unlisted worst paths here have an endpoint and startpoint that sign-off did not list"

puts "$label verdict [expr { $failed ? {FAIL} : {PASS} }]"
if { $failed } {
  exit 1
}

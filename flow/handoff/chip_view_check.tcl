# ============================================================================
# chip_view_check.tcl : chip Liberty view against its netlist and sign-off
# ============================================================================

source [file dirname [info script]]/libraries.tcl

set mode      $::env(MODE)
set corner    $::env(CORNER)
set tolerance $::env(TOLERANCE_NS)

# ----------------------------------------------------------------------------
# Board around the chip
# ----------------------------------------------------------------------------

# The board's drivers come from the cell library
read_abstracts $::env(CHIP_LEF)
lassign [dict get $handoff_corners $corner] cells
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(VIEW)

# One instance of the view, every port wired to a board port of its name
set names {}
set declarations {}
set connections {}
set file [open $::env(NETLIST) r]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name] } {
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  } elseif { [regexp {^\s*(endmodule|[A-Za-z_0-9]+\s+\S+\s*\()} $line] && [llength $connections] > 0 } {
    break
  }
}
close $file
if { [llength $connections] == 0 } {
  error "chip_view_check: no ports read from $::env(NETLIST)"
}

set board $::env(WORK)/board_$mode.v
set file [open $board w]
puts $file "module handoff_board ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  tamarin_frd u_chip ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $board
link_design handoff_board

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's SDC is read as signed off. The view has no inner pins, so
# constraints on them are dropped, and a clock generated on an inner pin is
# created on its master's port instead. The board drivers and the derates
# are kept aside for the second pass.
rename get_pins sdc_get_pins
proc get_pins { args } {
  return [sdc_get_pins -quiet {*}$args]
}

rename get_clocks sdc_get_clocks
proc get_clocks { args } {
  return [sdc_get_clocks -quiet {*}$args]
}

rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis { value objects } {
  if { [llength $objects] > 0 } {
    sdc_set_case_analysis $value $objects
  }
}

set moved_clocks {}
rename create_generated_clock sdc_create_generated_clock
proc create_generated_clock { args } {
  set target [lindex $args end]
  set options [lrange $args 0 end-1]
  if { [lsearch -exact $options -master_clock] < 0 } {
    error "chip_view_check: generated clock without -master_clock: $args"
  }
  set master [lindex $options [expr {[lsearch -exact $options -master_clock] + 1}]]
  set master_port [get_property [sdc_get_clocks $master] sources]
  set source_at [lsearch -exact $options -source]
  if { [llength [lindex $options [expr {$source_at + 1}]]] == 0 } {
    lset options [expr {$source_at + 1}] $master_port
  }
  if { [llength $target] == 0 } {
    set name [lindex $options [expr {[lsearch -exact $options -name] + 1}]]
    lappend ::moved_clocks [list $name $master]
    sdc_create_generated_clock {*}$options -add $master_port
  } else {
    sdc_create_generated_clock {*}$options $target
  }
}

set board_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  lappend ::board_drivers $args
}

set derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate { args } {
  lappend ::derates $args
}

set ::clock_tree_built 1
source $::env(SDC)

foreach command {get_pins get_clocks set_case_analysis create_generated_clock set_driving_cell set_timing_derate} {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# A clock generated on an inner pin launches its outputs on its own edges
# only. The master's port reaches the same outputs through the view's arcs
# on every edge, and those launches do not exist.
foreach moved $moved_clocks {
  lassign $moved name master
  foreach port [all_outputs] {
    if { [find_timing_paths -from [get_clocks $name] -to $port] ne "" } {
      set_false_path -from [get_clocks $master] -to $port
    }
  }
}

# ----------------------------------------------------------------------------
# Slack through each port
# ----------------------------------------------------------------------------

proc port_slack { port kind } {
  set side [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
  set worst ""
  foreach end [find_timing_paths $side $port -path_delay $kind -group_path_count 1000 -endpoint_path_count 1] {
    if { [get_property $end startpoint_clock] in {"" NULL} } {
      continue
    }
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc slack_table {} {
  set table {}
  foreach port [concat [all_inputs] [all_outputs]] {
    foreach kind {max min} {
      set slack [port_slack $port $kind]
      if { $slack ne "" } {
        dict set table [get_full_name $port] $kind $slack
      }
    }
  }
  return $table
}

# ----------------------------------------------------------------------------
# Netlist and sign-off figures
# ----------------------------------------------------------------------------

# Slack of the netlist without board drivers and derates, from the session
# that wrote the view
set reference {}
set file [open $::env(REFERENCE) r]
while { [gets $file line] >= 0 } {
  lassign [split $line "\t"] port kind slack
  dict set reference $port $kind $slack
}
close $file
if { [dict size $reference] == 0 } {
  error "chip_view_check: no reference slack in $::env(REFERENCE)"
}

# Sign-off's endpoint table holds the worst path to every endpoint, with
# its startpoint. A port's figure is its own row as an endpoint, or the
# worst row that it starts.
set signoff {}
set rows 0
set file [open $::env(SIGNOFF_TSV) r]
while { [gets $file line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] ne "slack" } {
    continue
  }
  if { [llength $fields] != 7 } {
    error "chip_view_check: unread sign-off row '$line'"
  }
  lassign $fields - kind check - slack endpoint startpoint
  incr rows
  if { $check ni {setup hold {output setup} {output hold}} } {
    continue
  }
  foreach pin [list $endpoint $startpoint] {
    if { [string first / $pin] < 0 && (![dict exists $signoff $pin $kind] || $slack < [dict get $signoff $pin $kind]) } {
      dict set signoff $pin $kind $slack
    }
  }
}
close $file
if { $rows == 0 } {
  error "chip_view_check: no slack rows in $::env(SIGNOFF_TSV)"
}

# ----------------------------------------------------------------------------
# Slack through the view
# ----------------------------------------------------------------------------

# First as the view was written, without board drivers and derates, then
# with the mode's drivers and derates as sign-off applied them
set view_slack [slack_table]
foreach driver $board_drivers {
  set_driving_cell {*}$driver
}
foreach derate $derates {
  set_timing_derate {*}$derate
}
set board_slack [slack_table]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The view is judged against the netlist, both without derates. The same
# netlist is judged against sign-off elsewhere. The view with the derates
# applied is only reported against sign-off, because the view's check arcs
# hold no on-chip variation and its outputs no common-path credit.
set label [format "%-13s %-6s %-4s" "tamarin_frd.lib" $mode $corner]
set failed 0
set misses 0
set compared 0
set netlist_worst 0.0
set signoff_low 0.0
set signoff_high 0.0

set detail [open $::env(WORK)/chip_${mode}_$corner.tsv w]
puts $detail "port\tkind\tnetlist\tview\tview_derated\tsignoff"
foreach port [lsort -dictionary [dict keys $reference]] {
  foreach kind {max min} {
    if { ![dict exists $reference $port $kind] } {
      continue
    }
    set netlist [dict get $reference $port $kind]
    set view    [expr { [dict exists $view_slack $port $kind] ? [dict get $view_slack $port $kind] : "-" }]
    set board   [expr { [dict exists $board_slack $port $kind] ? [dict get $board_slack $port $kind] : "-" }]
    set expected [expr { [dict exists $signoff $port $kind] ? [dict get $signoff $port $kind] : "-" }]
    puts $detail [join [list $port $kind $netlist $view $board $expected] "\t"]
    incr compared

    if { $view eq "-" || $board eq "-" } {
      if { [incr misses] <= 20 } {
        puts "$label FAIL $port $kind: no path through the view, netlist slack $netlist"
      }
      continue
    }
    set difference [expr { $view - $netlist }]
    if { abs($difference) > abs($netlist_worst) } {
      set netlist_worst $difference
    }
    if { abs($difference) > $tolerance && [incr misses] <= 20 } {
      puts [format "%s FAIL %s %s: view %.3f, netlist %.3f ns" $label $port $kind $view $netlist]
    }
    if { $expected ne "-" } {
      set difference [expr { $board - $expected }]
      set signoff_low  [expr { min($signoff_low, $difference) }]
      set signoff_high [expr { max($signoff_high, $difference) }]
    }
  }
}
close $detail
if { $misses > 20 } {
  puts "$label FAIL [expr { $misses - 20 }] more port slacks beyond the limit, listed in $::env(WORK)/chip_${mode}_$corner.tsv"
}
if { $misses > 0 } {
  set failed 1
}

set extra [lmap port [lsort -dictionary [dict keys $view_slack]] {
  expr { [dict exists $reference $port] ? [continue] : $port }
}]
if { [llength $extra] > 0 } {
  puts "$label FAIL the view times ports that the netlist leaves unclocked: $extra"
  set failed 1
}

set unmatched [lmap port [lsort -dictionary [dict keys $signoff]] {
  expr { [dict exists $reference $port] ? [continue] : $port }
}]
puts [format "%s %d port slacks, view %+.3f ns from the netlist at most (limit %.3f)" \
  $label $compared $netlist_worst $tolerance]
puts [format "%s view with derates %+.3f to %+.3f ns from sign-off, not judged" \
  $label $signoff_low $signoff_high]
if { [llength $unmatched] > 0 } {
  puts "$label sign-off ports without a clocked path in the netlist, not compared: $unmatched"
}

puts "$label verdict [expr { $failed ? {FAIL} : {PASS} }]"
if { $failed } {
  exit 1
}

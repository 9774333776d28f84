# ============================================================================
# timing_model.tcl : Liberty view of one level, mode and corner
# ============================================================================

source [file dirname [info script]]/libraries.tcl

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
if { $level ni {frd_lane tamarin_frd} || $mode ni {func_a func_b shift} } {
  error "timing_model: unknown level $level or mode $mode"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if { $level eq "tamarin_frd" } {
  read_abstracts $::env(LANE_LEF)
  read_liberty $::env(LANE_LIB)
} else {
  read_abstracts
}
read_corner_libraries $corner
read_verilog $::env(NETLIST)
link_design $level

# Parasitics come before the constraints, whose port budgets count from the
# mean clock arrival at the registers
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The view is written without the board or spine drivers, because
# write_timing_model counts the clock port's driving cell into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}

set ::clock_tree_built 1
source $::env(SDC)

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference slack
# ----------------------------------------------------------------------------

# Worst slack through each port with the netlist, as the read-back of the
# view will measure it. Derates are left out on both sides, because
# write_timing_model leaves them out of the view.
unset_timing_derate

proc port_slack { port kind } {
  set direction [get_property $port direction]
  set side [expr { $direction eq "input" ? "-from" : "-to" }]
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

set reference [open $::env(REFERENCE) w]
foreach port [concat [all_inputs] [all_outputs]] {
  foreach kind {max min} {
    set slack [port_slack $port $kind]
    if { $slack ne "" } {
      puts $reference [format "%s\t%s\t%.4f" [get_full_name $port] $kind $slack]
    }
  }
}
close $reference

# ----------------------------------------------------------------------------
# Outputs of clocks generated inside
# ----------------------------------------------------------------------------

# write_timing_model relates every arc to the pin that a clock is created
# on. Outputs launched by a clock generated on an inner pin (tx_clk_launch)
# would get no arc, so their clock-to-output arcs from the master clock's
# port are measured here and added to the view.
proc inner_clock { clock } {
  foreach source [get_property $clock sources] {
    if { [get_ports -quiet [get_full_name $source]] ne "" } {
      return 0
    }
  }
  return 1
}

set inner_outputs {}
foreach port [all_outputs] {
  set end [find_timing_paths -to $port -path_delay max]
  if { $end ne "" && [get_property $end startpoint_clock] ni {"" NULL}
       && [inner_clock [get_property $end startpoint_clock]] } {
    lappend inner_outputs $port
  }
}

# Launching port, its edge, the output slew and the delay from that edge
proc clock_to_output { port transition } {
  sta::redirect_string_begin
  report_checks -path_delay max -$transition $port -format full_clock_expanded -fields {slew} -digits 5
  set text [sta::redirect_string_end]
  set name [get_full_name $port]
  if { ![regexp {\n\s+-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text -> edge_time]
       || ![regexp {\n[-0-9. ]+([\^v]) (\S+) \(in\)} $text -> sense source]
       || ![regexp "\\n\\s+(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+(-?\[0-9.\]+) \[\\^v\] [string map {[ \\[ ] \\]} $name] \\(out\\)" \
              $text -> slew arrival] } {
    puts $text
    error "timing_model: clock-to-output path of $name not read"
  }
  set type [expr { $sense eq "^" ? "rising_edge" : "falling_edge" }]
  return [list $source $type $slew [expr { $arrival - $edge_time }]]
}

# Loads of the added tables, the 30 mA pad's own index, in pF
set loads {2 6 14 18 24 30}

set added {}
foreach port $inner_outputs {
  set name [get_full_name $port]
  set rows {}
  foreach load $loads {
    set_load $load $port
    set rise [clock_to_output $port rise_to]
    set fall [clock_to_output $port fall_to]
    lappend rows [list [lindex $rise 2] [lindex $rise 3] [lindex $fall 2] [lindex $fall 3]]
    set related [lrange $rise 0 1]
  }
  dict set added $name [list $related $rows]
}

# Clocks created on output ports would become arcs related to the port
# itself. They are removed, so that the port gets a plain clock-to-output
# arc from the clock that drives its divider.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_ports -quiet [get_full_name $source]] ne ""
         && [get_property [get_ports [get_full_name $source]] direction] eq "output" } {
      delete_generated_clock $clock
      break
    }
  }
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

set name ${level}_${mode}_[corner_name $corner]
write_timing_model -library_name $name -cell_name $level $output

proc table { kind loads values } {
  set text "        $kind\(template_loads\) \{\n"
  append text "          index_1(\"[join $loads {, }]\");\n"
  append text "          values(\"[join $values {, }]\");\n"
  append text "        \}\n"
  return $text
}

if { [dict size $added] > 0 } {
  set file [open $output r]
  set view [read $file]
  close $file

  set template "  lu_table_template(template_loads) \{\n"
  append template "    variable_1 : total_output_net_capacitance;\n"
  append template "    index_1(\"[join $loads {, }]\");\n"
  append template "  \}\n"
  set at [string first "  lu_table_template(" $view]
  if { $at < 0 } {
    error "timing_model: no table template in $output"
  }
  set view [string range $view 0 [expr {$at - 1}]]$template[string range $view $at end]

  dict for {port arc} $added {
    lassign $arc related rows
    lassign $related source type
    set columns {}
    foreach index {0 1 2 3} {
      lappend columns [lmap row $rows { format %.5f [lindex $row $index] }]
    }
    set group "      timing() \{\n"
    append group "        related_pin : \"$source\";\n"
    append group "        timing_type : $type;\n"
    append group [table cell_rise       $loads [lindex $columns 1]]
    append group [table rise_transition $loads [lindex $columns 0]]
    append group [table cell_fall       $loads [lindex $columns 3]]
    append group [table fall_transition $loads [lindex $columns 2]]
    append group "      \}\n"

    set head "pin(\"$port\") \{"
    set at [string first $head $view]
    set close [string first "\}" $view $at]
    if { $at < 0 || [string first "timing()" [string range $view $at $close]] >= 0 } {
      error "timing_model: pin $port of $output not found, or it has arcs already"
    }
    set line [expr { [string last "\n" $view $close] + 1 }]
    set view [string range $view 0 [expr {$line - 1}]]$group[string range $view $line end]
  }

  set file [open $output w]
  puts -nonewline $file $view
  close $file
}

puts "timing_model: $name written to $output, [dict size $added] outputs with added arcs"

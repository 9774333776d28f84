# ============================================================================
# hold_classes.tcl : lane hold slack by path class
# ============================================================================

proc fail {message} {
  puts stderr "hold_classes: $message"
  exit 1
}

if {![info exists ::env(HOLD_RUN)]} {
  fail "HOLD_RUN (a lane sign-off folder) is not set"
}
set run    [file normalize $::env(HOLD_RUN)]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast_1p32V_m40C"}]
set modes  [expr {[info exists ::env(HOLD_MODES)] ? $::env(HOLD_MODES) : "func_a func_b shift"}]
if {![file isdirectory $run/timing]} {
  fail "no sign-off timing folder in $run"
}

# ----------------------------------------------------------------------------
# One session for each mode
# ----------------------------------------------------------------------------

# Sign-off times each mode in a session of its own, so without HOLD_MODE the
# script starts itself once for every mode and fails if any of them does.
if {![info exists ::env(HOLD_MODE)]} {
  set failed 0
  foreach mode $modes {
    set ::env(HOLD_MODE) $mode
    if {[catch {exec openroad -no_init -exit [file normalize [info script]] 2>@ stderr} output]} {
      puts $output
      puts stderr "hold_classes: mode $mode failed"
      set failed 1
      continue
    }
    set start [string first "==== " $output]
    if {$start < 0} {
      puts stderr "hold_classes: mode $mode wrote no report"
      set failed 1
      continue
    }
    puts [string range $output $start end]
  }
  exit $failed
}
set mode $::env(HOLD_MODE)
set here $run/timing/$mode/$corner

# ----------------------------------------------------------------------------
# Design, as sign-off reads it
# ----------------------------------------------------------------------------

# Libraries, database and parasitics are the ones named in sign-off's own
# session script for this mode and corner.
set session $here/sta.tcl
if {![file exists $session]} {
  fail "$session missing"
}
set file [open $session]
set text [read $file]
close $file
foreach {key pattern} {libs {set ::so::libs (\[list [^\n]*\])} odb {set ::so::odb ("[^"\n]*")}
                       spef {set ::so::spef ("[^"\n]*")}} {
  if {![regexp $pattern $text -> value]} {
    fail "$key not found in $session"
  }
  set found($key) [expr {$key eq "libs" ? [subst $value] : [lindex $value 0]}]
}
foreach path [list {*}$found(libs) $found(odb) $found(spef) $here/effective.sdc] {
  if {![file exists $path]} {
    fail "$path missing"
  }
}

suppress_message STA 1212
foreach lib $found(libs) {
  read_liberty $lib
}
read_db $found(odb)

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# The SPEF is read again after the constraints, as sign-off does, because
# a net's reduced model is kept from the first arrival asked for.
# Sign-off writes effective.sdc in these units (a load of 50 is 50 fF), and
# the timer's own default would read it in pF.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_parasitics $found(spef)
read_sdc $here/effective.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $found(spef)

# ----------------------------------------------------------------------------
# Registers by clock gate
# ----------------------------------------------------------------------------

proc is_gate {inst} {
  string match *slgcp* [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

proc is_macro {inst} {
  [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

# The gate that clocks a register, through buffers and inverters back to a
# clock gate (its copies from gate_clones.tcl count as the gate) or to the
# clock port ("ungated"). Anything else, such as a tied spare, is "other".
proc clock_source {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return other
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 ? "ungated" : "other"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *slgcp* $master]} {
      regsub {_clone[0-9]+$} [$inst getName] {} gate
      return $gate
    }
    set view [[sta::find_instance [$inst getName]] liberty_cell]
    if {$view eq "NULL" || !([$view is_buffer] || [$view is_inverter])} {
      return other
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return other
    }
  }
}

set ungated {}
set gated {}
set by_gate [dict create]
set others 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[is_gate $inst] || [is_macro $inst]} continue
  set source [clock_source $pin]
  if {$source eq "ungated"} {
    lappend ungated $inst
  } elseif {$source eq "other"} {
    incr others
  } else {
    lappend gated $inst
    dict lappend by_gate $source $inst
  }
}

set macros {}
set gates {}
foreach inst [sta::network_leaf_instances] {
  if {[is_macro $inst]} {
    lappend macros $inst
  } elseif {[is_gate $inst]} {
    lappend gates $inst
  }
}

set clock_ports [lmap clock [all_clocks] { $clock sources }]
set inputs [lmap port [all_inputs] { expr {$port in [join $clock_ports] ? [continue] : $port} }]
set tone_outputs {}
set other_outputs {}
foreach port [all_outputs] {
  if {[string match tone_* [get_full_name $port]]} {
    lappend tone_outputs $port
  } else {
    lappend other_outputs $port
  }
}

if {![llength $ungated] || ![llength $gated] || ![llength $macros] || ![llength $gates]} {
  fail "$mode: registers or macros not found (ungated [llength $ungated], gated [llength $gated], macros [llength $macros], gates [llength $gates])"
}

# ----------------------------------------------------------------------------
# Worst hold path of every endpoint in each class
# ----------------------------------------------------------------------------

# {class {endpoint {slack startpoint}}}
set classes [dict create]

proc collect {class args} {
  upvar #0 classes classes
  if {[lsearch -exact $args {}] >= 0} {
    return
  }
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' not read in class $class"
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    set start [get_full_name [get_property $end startpoint]]
    if {![dict exists $classes $class $endpoint] || $slack < [lindex [dict get $classes $class $endpoint] 0]} {
      dict set classes $class $endpoint [list $slack $start]
    }
  }
}

collect "ungated to ungated"     -from $ungated -to $ungated
collect "gated to ungated"       -from $gated   -to $ungated
collect "ungated to gated"       -from $ungated -to $gated
dict for {gate members} $by_gate {
  set rest [lmap inst $gated { expr {$inst in $members ? [continue] : $inst} }]
  collect "gated to gated"       -from $members -to $rest
  collect "same gate"            -from $members -to $members
}
collect "input to register"      -from $inputs  -to [concat $ungated $gated]
collect "register to tone_*"     -from [concat $ungated $gated] -to $tone_outputs
collect "register to output"     -from [concat $ungated $gated] -to $other_outputs
collect "to SRAM inputs"         -to $macros
collect "from SRAM outputs"      -from $macros
collect "to clock gate enables"  -to $gates
collect "input to output"        -from $inputs  -to [concat $tone_outputs $other_outputs]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every hold endpoint must fall in some class, and the classes' worst must be
# the design's.
set all_ends [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  dict set all_ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
set covered [dict create]
dict for {class ends} $classes {
  dict for {endpoint entry} $ends {
    dict set covered $endpoint 1
  }
}
set missing [lmap endpoint [dict keys $all_ends] { expr {[dict exists $covered $endpoint] ? [continue] : $endpoint} }]
if {[llength $missing]} {
  fail "$mode: [llength $missing] hold endpoints in no class, first [lindex $missing 0]"
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The session must time the lane as sign-off did.
if {[file exists $here/sta.tsv]} {
  set file [open $here/sta.tsv]
  set signoff_worst ""
  foreach line [split [read $file] \n] {
    lassign [split $line \t] kind side value
    if {$kind eq "worst" && $side eq "min"} {
      set signoff_worst $value
    }
  }
  close $file
  if {$signoff_worst eq "" || abs($signoff_worst - $worst) > 0.001} {
    fail "$mode: worst hold $worst ns, sign-off's '$signoff_worst' ns"
  }
}

set required {"ungated to ungated" "gated to ungated" "ungated to gated" "gated to gated" "same gate"
              "input to register" "register to tone_*" "register to output" "to SRAM inputs" "from SRAM outputs"}
foreach class $required {
  if {![dict exists $classes $class] || [dict size [dict get $classes $class]] == 0} {
    fail "$mode: class '$class' is empty"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "==== $mode $corner"
puts [format "registers        %d ungated, %d gated behind %d gates, %d other" \
  [llength $ungated] [llength $gated] [dict size $by_gate] $others]
puts [format "hold endpoints   %d, worst %.4f ns" [dict size $all_ends] $worst]
puts ""
puts [format "%-24s %9s %10s  %-44s %s" class endpoints "worst (ns)" endpoint startpoint]
set lowest ""
foreach class [list {*}$required "to clock gate enables" "input to output"] {
  if {![dict exists $classes $class]} {
    puts [format "%-24s %9d %10s" $class 0 -]
    continue
  }
  set ends [dict get $classes $class]
  set first ""
  dict for {endpoint entry} $ends {
    lassign $entry slack start
    if {$first eq "" || $slack < [lindex $first 0]} {
      set first [list $slack $endpoint $start]
    }
  }
  lassign $first slack endpoint start
  if {$lowest eq "" || $slack < $lowest} {
    set lowest $slack
  }
  puts [format "%-24s %9d %10.3f  %-44s %s" $class [dict size $ends] $slack $endpoint $start]
}
if {abs($lowest - $worst) > 1e-4} {
  fail "$mode: worst class slack $lowest differs from the design's $worst"
}

# Ten worst hold paths, each with every class it belongs to
puts ""
puts [format "%-10s %-44s %-44s %s" "slack (ns)" startpoint endpoint class]
set ten {}
foreach end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1] {
  lappend ten [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $ten] 0 9] {
  lassign $entry slack start endpoint
  set names {}
  dict for {class ends} $classes {
    if {[dict exists $ends $endpoint] && [lindex [dict get $ends $endpoint] 1] eq $start} {
      lappend names $class
    }
  }
  if {![llength $names]} {
    fail "$mode: worst path $start to $endpoint in no class"
  }
  puts [format "%10.3f %-44s %-44s %s" $slack $start $endpoint [join $names {, }]]
}
puts ""

# ============================================================================
# sdc_ports.tcl : port constraints of one mode file, as records
# ============================================================================

# Run by pinlist.py as: tclsh sdc_ports.tcl MODE_FILE
# Every command that the mode files use is read here. Any other command
# stops the run, so that a constraint is never dropped unseen.

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------

# Each query returns a tagged list that the constraint commands take apart.
proc get_ports { args } {
  return [list ports {*}[join $args]]
}

proc get_pins { args } {
  return [list pins {*}[join $args]]
}

proc get_clocks { args } {
  return [list clocks {*}[join $args]]
}

proc all_inputs { args } {
  return [list ports @inputs]
}

proc all_outputs { args } {
  return [list ports @outputs]
}

proc all_clocks { args } {
  return [list clocks *]
}

proc emit { args } {
  puts [join $args "\t"]
}

proc ports_of { objects } {
  if { [lindex $objects 0] eq "ports" } {
    return [lrange $objects 1 end]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

proc create_clock { args } {
  set name ""
  set period ""
  set objects {}
  for { set k 0 } { $k < [llength $args] } { incr k } {
    set word [lindex $args $k]
    switch -- $word {
      -name     { set name [lindex $args [incr k]] }
      -period   { set period [lindex $args [incr k]] }
      -waveform { incr k }
      -add      {}
      default   { set objects $word }
    }
  }
  foreach port [ports_of $objects] {
    emit clock $port $name $period
  }
}

proc create_generated_clock { args } {
  set name ""
  set master ""
  set objects {}
  for { set k 0 } { $k < [llength $args] } { incr k } {
    set word [lindex $args $k]
    switch -- $word {
      -name         { set name [lindex $args [incr k]] }
      -master_clock { set master [lindex $args [incr k]] }
      -source       -
      -edges        -
      -edge_shift   -
      -divide_by    -
      -multiply_by  { incr k }
      -invert       -
      -combinational -
      -add          {}
      default       { set objects $word }
    }
  }
  foreach port [ports_of $objects] {
    emit generated $port $name $master
  }
}

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------

proc port_delay { kind arguments } {
  set clock ""
  set edge rise
  set bounds {min max}
  set value ""
  set objects {}
  foreach word $arguments {
    if { [info exists next] } {
      set $next $word
      unset next
      continue
    }
    switch -- $word {
      -clock          { set next clock }
      -reference_pin  { set next reference }
      -max            { set bounds max }
      -min            { set bounds min }
      -clock_fall     { set edge fall }
      -add_delay      -
      -network_latency_included -
      -source_latency_included {}
      default {
        if { $value eq "" } {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  foreach port [ports_of $objects] {
    foreach bound $bounds {
      emit $kind $port $clock $edge $bound $value
    }
  }
}

proc set_input_delay { args } {
  port_delay input $args
}

proc set_output_delay { args } {
  port_delay output $args
}

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------

proc set_load { args } {
  set value [lindex $args end-1]
  foreach port [ports_of [lindex $args end]] {
    emit load $port $value
  }
}

proc set_driving_cell { args } {
  set cell ""
  for { set k 0 } { $k < [llength $args] - 1 } { incr k } {
    if { [lindex $args $k] eq "-lib_cell" } {
      set cell [lindex $args [incr k]]
    }
  }
  foreach port [ports_of [lindex $args end]] {
    emit drive $port $cell
  }
}

# ----------------------------------------------------------------------------
# Mode and exceptions
# ----------------------------------------------------------------------------

proc set_case_analysis { value objects } {
  foreach port [ports_of $objects] {
    emit case $port $value
  }
}

proc set_max_delay { args } {
  set value ""
  set from {}
  for { set k 0 } { $k < [llength $args] } { incr k } {
    set word [lindex $args $k]
    switch -- $word {
      -from    { set from [lindex $args [incr k]] }
      -to      -
      -through { incr k }
      -ignore_clock_latency {}
      default  { set value $word }
    }
  }
  foreach port [ports_of $from] {
    emit max_delay $port $value
  }
}

proc set_false_path { args } {
  set hold [expr { "-hold" in $args }]
  set from {}
  for { set k 0 } { $k < [llength $args] } { incr k } {
    if { [lindex $args $k] eq "-from" } {
      set from [lindex $args [incr k]]
    }
  }
  foreach port [ports_of $from] {
    emit false_path $port [expr { $hold ? "hold" : "all" }]
  }
}

# Settings that name no port
foreach command {set_clock_uncertainty set_timing_derate set_propagated_clock} {
  proc $command { args } {}
}

proc unknown { args } {
  puts stderr "sdc_ports: command not read: [lindex $args 0]"
  exit 2
}

if { [llength $argv] != 1 } {
  puts stderr "sdc_ports: one mode file expected"
  exit 2
}
source [lindex $argv 0]

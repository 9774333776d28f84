# =============================================================================
# gate_clones.tcl : clock gates placed and cloned with their registers
# =============================================================================

# A gated group's registers follow the SRAM bit columns across the lane, so
# one gate would feed a subtree as wide as the lane and sit late against the
# ungated leaves. Each gate's registers are split along the wider side of
# their box until a part spans at most GATE_SPAN_UM (half perimeter) or
# holds at most GATE_MIN_SINKS registers, and every part gets its own copy
# of the gate, placed at the middle of its registers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(GATE_SPAN_UM) * $dbu}]
set min_sinks  $::env(GATE_MIN_SINKS)

proc sink_box { sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_sinks { sinks span_limit min_sinks } {
  lassign [sink_box $sinks] x0 y0 x1 y1
  if { ($x1 - $x0) + ($y1 - $y0) <= $span_limit || [llength $sinks] < 2 * $min_sinks } {
    return [list $sinks]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span_limit $min_sinks] \
                 [split_sinks [lrange $sorted $half end] $span_limit $min_sinks]]
}

proc place_at_middle { inst sinks } {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

set gates [lmap inst [$block getInsts] {
  expr {[string match *slgcp* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if { $net == "NULL" } {
    error "clock gate [$gate getName] drives nothing"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set parts [split_sinks $sinks $span_limit $min_sinks]
  place_at_middle $gate [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at_middle $clone $part
    incr clones
  }
  puts [format "%s: %d registers in %d parts" [$gate getName] [llength $sinks] [llength $parts]]
}
puts "Clock gates: [llength $gates], clones added: $clones"

global_connect
detailed_placement
check_placement -verbose

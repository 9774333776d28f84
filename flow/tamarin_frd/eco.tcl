# ============================================================================
# eco.tcl : one ECO round on the routed chip, in one sign-off mode
# ============================================================================

# The flow repairs the chip against its own merged constraints at
# estimated parasitics. Sign-off of run s10 (4769a92) still found, on the
# routed chip, 0.104 ns of func_a setup at the dealer's bus clock gate,
# behind a shift-mode hold cell at the tree stage, and 0.174 ns of shift
# hold at the fast corner at five RX FIFO entries behind rx_data[0]: at the
# tree stage the placement estimate gave that path 0.52 ns more delay than
# the routed wires have. Each round reads one mode's own constraints and
# the extracted parasitics of the routed wires, mends what misses, and
# routes only the nets of the cells that it changed.
#   TOP_ECO_MODE  shift: hold at the slow and fast corners by delay lines,
#                 and setup by sizes and pin swaps
#                 func_a: pad output slew by a buffer at the pad, weak
#                 gates on short paths by a buffer beside them, slew,
#                 capacitance and fanout by buffers, and setup
#                 at the slow corner by sizes and pin swaps
#   TOP_ECO_CHECK the round just made: nothing is mended, and the stage
#                 stops if TOP_ECO_MODE's hold at the fast corner is
#                 negative
# The flow's repair after global routing could string dozens of rebuffer
# cells along one path and then give up on it (30 of them cost run s15
# 0.9 ns into u_merge.held_data_q[5]); it no longer uses that move
# (route_setup.tcl). Removing buffers on the routed chip, by remove_buffers
# or the resizer's unbuffer move, stopped with GRT-0703.
# The resizer estimates the parasitics of each net that it changes, so
# only each round's first figures are at extracted parasitics;
# the next round checks what the last one did.
# The func_a round loads the slow corner alone, since with two corners in
# one session the generated TX clocks take the fast corner's latency up to
# their divider (1.5 ns early at u_tx_out in the flow's view of run s10).

source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(TOP_ECO_MODE)
set check [expr { [info exists ::env(TOP_ECO_CHECK)] ? $::env(TOP_ECO_CHECK) : "" }]
set sdc 5_4_eco_[expr { $check eq "" ? "" : "hold_" }]$mode.sdc
set ::clock_tree_built 1
file copy -force $::env(TOP_ECO_SDC) $::env(RESULTS_DIR)/$sdc
load_design $::env(TOP_ECO_ODB) $sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set stem $::env(RESULTS_DIR)/$::env(TOP_ECO_STEM)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${stem}_$corner.spef
}

proc worst { kind } {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [format "%s %.3f ns" $corner \
      [expr { [sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e9 }]]
  }
  return [join $figures ", "]
}

# ----------------------------------------------------------------------------
# Hold check
# ----------------------------------------------------------------------------

# TOP_ECO_CHECK names the round just made. Its database is read in one
# mode at the fast corner, on a new extraction, and a negative hold stops
# the stage, since a round mends its own mode only.
if { $check ne "" } {
  set slack [sta::worst_slack_scene [sta::find_scene fast] min]
  if { $slack > 1e-6 } {
    error "ECO hold check: no hold path timed in $mode"
  }
  set slack [expr { $slack * 1e9 }]
  utl::report [format "ECO hold check %s after %s: fast %.3f ns" $mode $check $slack]
  if { $slack < 0 } {
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
    error [format "ECO hold check: %s hold at fast is %.3f ns after %s" $mode $slack $check]
  }
  exit
}

proc connections { inst } {
  set pins [list [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  return $pins
}

# Hold is mended by a delay line ahead of each endpoint that misses the
# margin, sized from its slack at each corner at the extracted parasitics.
# repair_timing -hold estimates the parasitics of every net again once
# global routing is open, and in a trial on s10's chip it called a -0.013 ns
# miss +0.056 ns without changing a cell. The steps are a delay cell's early
# delay at each corner, as in shift_hold.tcl.
source [file join [file dirname [info script]] lines.tcl]
source [file join [file dirname [info script]] .. common lane_credit.tcl]

proc shift_hold_lines { margin } {
  set block [ord::get_db_block]
  set step [dict create slow 0.55 fast 0.23]
  set need [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { [get_property $pin is_port] } {
        error "shift hold at port [get_full_name $pin] is not mended by a line"
      }
      set name [get_full_name $pin]
      set cells [expr { int(ceil(($margin - [get_property $path slack]) / [dict get $step $corner])) }]
      if { ![dict exists $need $name] || [lindex [dict get $need $name] 0] < $cells } {
        dict set need $name [list $cells [sta::sta_to_db_pin $pin]]
      }
    }
  }
  set added 0
  set serial 0
  dict for {name entry} $need {
    lassign $entry cells iterm
    # Names stay unique over the rounds: a later round's first line would
    # otherwise meet the first round's cells (s16c's third round stopped)
    while { [$block findInst eco_hold_[incr serial]_0] != "NULL" } {}
    set line eco_hold_$serial
    incr added
    delay_line [$iterm getNet] [list $iterm] $cells $line
    for { set stage 0 } { $stage < $cells } { incr stage } {
      [$block findInst ${line}_$stage] setDoNotTouch 0
      [$block findNet ${line}_${stage}_net] setDoNotTouch 0
    }
    utl::report "ECO hold line of $cells cells ahead of $name"
  }
  utl::report "ECO: $added hold lines"
}

# An RX pad drives its RX line and, for the pads that double as lane scan
# inputs, the scan line at the lane's pin across the spine. The flow keeps
# the pad's net from repair while the lines are sized (shift_hold.tcl), so
# nothing buffers it, and the pad's output, a weak driver, slewed past the
# IO library's 1.2 ns limit in runs s13 and s14 (rx_data[15] 1.238 ns and
# rx_data[6] 1.213 ns at slow). repair_design, which knows no parasitics
# for a net once global routing is open, did not mend them. Each input pad
# whose output slew is over the threshold (0.96 ns, the 1.2 ns limit less
# the ECO's 20% slew margin) gets a buffer at its pin, which takes over
# every load, so that the pad drives a short stub.
proc pad_buffers { threshold } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set width [$master getWidth]
  set height [$master getHeight]
  set added 0
  set pins [get_pins -quiet -hierarchical */p2c]
  if { [llength $pins] == 0 } {
    error "pad_buffers: no pad output pin p2c found"
  }
  foreach pin $pins {
    set slew [expr { [get_property $pin slew_max] }]
    if { $slew <= $threshold } {
      continue
    }
    set out [sta::sta_to_db_pin $pin]
    set net [$out getNet]
    if { $net == "NULL" || [llength [loads_of $net]] == 0 } {
      continue
    }
    set loads [loads_of $net]
    set name eco_pad_buffer_[string map {. _} [[$out getInst] getName]]
    if { [$block findInst $name] != "NULL" } {
      error "pad_buffers: [get_full_name $pin] slews $slew ns behind its buffer $name"
    }
    incr added
    set buffer [odb::dbInst_create $block $master $name]
    set drive [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $drive
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $drive
    set box [$out getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::report [format "ECO pad buffer %s at %s: slew %.3f ns, %d loads" $name [get_full_name $pin] $slew [llength $loads]]
  }
  utl::report "ECO: $added pad buffers"
}

# A weak gate that drives a long wire on a path short of the margin gets a
# buffer beside it, which takes over the wire. The dealer's bus gate was
# held back by an o21ai_1 (the kit's only size, so sizing cannot help)
# that drove 0.07 pF with a 1.09 ns slew at extracted parasitics, which
# the resizer's estimate of the rerouted net did not see; the resizer's
# buffer move inserted nothing there (RSZ-0075). Each driver pin of a
# logic cell on such a path whose slew is over the threshold is buffered,
# once per round.
proc slow_stage_buffers { margin threshold } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set slew [get_property $pin slew_max]
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if { $slew <= $threshold || [[$inst getMaster] getType] ne "CORE" } {
        continue
      }
      # Paths come worst first, so a driver keeps its worst path's slack
      if { ![dict exists $drivers [get_full_name $pin]] } {
        dict set drivers [get_full_name $pin] [list $iterm $slew [get_property $path slack]]
      }
    }
  }
  set added 0
  dict for {name entry} $drivers {
    lassign $entry iterm slew slack
    set net [$iterm getNet]
    set loads [loads_of $net]
    set inst [$iterm getInst]
    # Plain names only: sign-off's power run did not match a buffer named
    # after a driver pin with brackets and a dollar sign to its parasitics.
    set buffer_name eco_stage_buffer_[regsub -all {[^A-Za-z0-9_]} $name _]
    if { [llength $loads] == 0 || [$block findInst $buffer_name] != "NULL" } {
      continue
    }
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set drive [odb::dbNet_create $block ${buffer_name}_net]
    foreach load $loads {
      $load disconnect
      $load connect $drive
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $drive
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr added
    utl::report [format "ECO stage buffer after %s (%s): slew %.3f ns on a path of slack %.3f ns, %d loads" \
      $name [[$inst getMaster] getName] $slew $slack [llength $loads]]
  }
  utl::report "ECO: $added stage buffers"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [connections $inst]
}

remove_fillers
source $::env(FASTROUTE_TCL)
pin_access
global_route -start_incremental
switch $mode {
  shift {
    # In test mode rst_n reaches the lanes' reset pins through the reset
    # bypass. A lane's view relates its rst_n arc to its clock pin, so the
    # arc is the lane's reset path less the lane's own clock insertion,
    # which the shift bound, set with -ignore_clock_latency, cannot take
    # back. In run s20 (a707073) the view read 1.296 ns at u_lane1/rst_n
    # where the flat netlist has 2.614 ns to the recovery check: +1.019 ns
    # in the chip's view, -0.299 ns flat, behind weak bypass gates. The
    # shift rounds bound the lane pins tighter by that credit and 0.13 ns
    # for the difference between the two extractions. The same bound in
    # the flow SDC (973c8b4) changed the chip's placement and clock wiring:
    # global routing left overflows after its 30 passes, and with 100 the
    # clock nets to the lanes came out 1.6 ns slower at the estimate. The
    # credit is read from the lane's slow view (lane_credit.tcl).
    set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */frd_lane_slow.lib]
    if { $view eq "" } {
      error "eco.tcl: no slow lane view in ADDITIONAL_SLOW_LIBS"
    }
    set credit [lane_reset_credit $view]
    set_max_delay [expr { 7.142 - $credit }] -ignore_clock_latency \
      -from [get_ports rst_n] -to [get_pins u_lane*/rst_n]
    utl::report "ECO $mode before: hold [worst min], setup [worst max]"
    shift_hold_lines $::env(TOP_ECO_HOLD_MARGIN)
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
  }
  func_a {
    utl::report "ECO $mode before: setup [worst max]"
    pad_buffers 0.96
    slow_stage_buffers 0.5 0.75
    # Without an estimate the resizer takes new wires as free: on s14's chip
    # it put a buf_1 at a lane pin to drive 1.75 mm (2.70 ns slew). The
    # estimate read setup at least 0.22 ns better than extraction there, so
    # repair starts again from the extracted parasitics; the nets that
    # changed keep their estimates.
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner ${stem}_$corner.spef
    }
    utl::report "ECO $mode after repair_design: setup [worst max]"
    # The resizer estimates the nets of each cell that it resizes, and on
    # s14's chip it called the dealer's bus gate +0.212 ns where extraction
    # of the rerouted chip then read -0.145 ns. The func_a round repairs to
    # 0.5 ns, which six endpoints of that chip were under. The unbuffer move
    # is left out: at that margin it stopped the round with GRT-0703, as
    # remove_buffers did on s15's chip, and it had never removed a buffer.
    repair_timing -setup -setup_margin 0.5 -sequence "sizeup,swap" -verbose
  }
  default {
    error "eco.tcl: no round for mode $mode"
  }
}

# Changed cells are legalized with every other cell locked in place.
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [connections $inst] } {
    lappend touched $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $touched {
  if { [string match eco_pad_buffer_* [$inst getName]] || [string match eco_stage_buffer_* [$inst getName]] } {
    lassign [$inst getLocation] x y
    utl::report [format "ECO %s placed at %.2f %.2f um" [$inst getName] \
      [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }]]
  }
}
global_route -end_incremental
utl::report "ECO $mode: [llength $touched] cells resized, swapped or added"

if { [llength $touched] == 0 } {
  exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only the nets of the changed cells are routed again.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(TOP_ECO_STEM)_$mode\_drc.rpt -verbose 1]
detailed_route {*}$route_args
for { set round 1 } { $round <= 5 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/$::env(TOP_ECO_STEM)_$mode\_antennas.log

orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_ECO_ODB)
close [open $::env(RESULTS_DIR)/$::env(TOP_ECO_ODB).changed w]

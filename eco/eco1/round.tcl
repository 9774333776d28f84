# ============================================================================
# round.tcl : ECO 1 timing in one mode and corner, mended on new cells
# ============================================================================

# Each round reads one mode's constraints and one corner's extracted
# parasitics, since with two corners loaded the generated TX clocks take
# the other corner's latency. Every cell of the released chip is kept from
# the resizer, so that a miss is mended only by sizing the new cells or by
# buffers and delay cells on the nets that the ECO touched.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_REPO)/flow/tamarin_frd/lines.tcl
source $::env(TOP_REPO)/eco/eco1/place_route.tcl

set mode $::env(ECO1_MODE)
set corner $::env(CORNERS)
set ::clock_tree_built 1
file copy -force $::env(ECO1_SDC) $::env(RESULTS_DIR)/eco1_$mode.sdc
load_design $::env(TOP_ECO_ODB) eco1_$mode.sdc
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TOP_ECO_STEM)_$corner.spef
set block [ord::get_db_block]
set log [open $::env(ECO1_CHANGES) a]

proc worst { kind } {
  return [format "%.3f ns" [expr { [sta::worst_slack_scene [sta::find_scene $::env(CORNERS)] $kind] * 1e9 }]]
}
proc connections { inst } {
  set pins [list [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  return $pins
}

set setup [worst max]
set hold [worst min]
# The ECO's own nets over the kit's fanout limit of 8. OpenSTA's violation
# count crashed here (signal 11 in CheckFanouts::check), so loads are
# counted on the database.
set over {}
foreach net [$block getNets] {
  if { [string match eco1* [$net getName]] && [llength [loads_of $net]] > 8 } {
    lappend over [$net getName]
  }
}
utl::report "ECO 1 $mode $corner before: setup $setup, hold $hold, nets over fanout [llength $over]"
puts $log "round $mode $corner before: setup $setup, hold $hold"

# Setup is judged at the slow corner and hold at both
set scene [sta::find_scene $corner]
set mend_setup [expr { $corner eq "slow" && [sta::worst_slack_scene $scene max] < 0 }]
set mend_hold [expr { [sta::worst_slack_scene $scene min] < 0 }]
set mend_fanout [expr { [llength $over] > 0 }]
if { !$mend_setup && !$mend_hold && !$mend_fanout } {
  close $log
  exit
}

remove_fillers_kept
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [connections $inst]
  if { ![string match eco1* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# Synthesis leaves the fanout to the flow's repair: the patched cone's
# marker clear drove 9 pins against the kit's limit of 8. Only the ECO's
# own nets may be buffered, so the released chip's nets are kept too.
if { $mend_fanout } {
  set kept {}
  foreach net [$block getNets] {
    if { ![string match eco1* [$net getName]] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  estimate_parasitics -placement
  repair_design -verbose
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TOP_ECO_STEM)_$corner.spef
  foreach net $kept {
    $net setDoNotTouch 0
  }
}
if { $mend_setup } {
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer" -verbose
}
if { $mend_hold } {
  repair_timing -hold -hold_margin 0.03 -verbose
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [connections $inst] } {
    continue
  }
  lappend touched $inst
}
utl::report "ECO 1 $mode $corner: [llength $touched] cells added or resized"

if { [llength $touched] == 0 } {
  error "ECO 1 $mode $corner: repair changed nothing"
}

# Only new and resized cells move; the released chip's cells keep their
# places even where a new buffer took over one of their nets
set movable {}
foreach inst $touched {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend movable $inst
  }
}
legalize $movable $log
global_route -end_incremental
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] 1
    }
  }
}
reroute [dict keys $nets] eco1_round_${mode}_$corner $log
restore_fillers $log ECO1_FILLER_${mode}_${corner}_
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
close $log
orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_ECO_ODB)

# ============================================================================
# clock_balance.tcl : core branches balanced, then timing repair
# ============================================================================

set block [ord::get_db_block]
source [file join [file dirname [info script]] lines.tcl]

# Propagated clocks from here on
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Clock wires are estimated with the RC of Metal4, where the router takes
# the long ones. With the platform's clock figure the branches came out
# 0.3 to 0.45 ns later than extracted, by different amounts, and the
# branches balanced on it spread 0.61 ns after routing. Metal4's figure
# keeps the branches within 20 ps of their extracted differences.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane insertion delay
# ----------------------------------------------------------------------------

# The lane's slow view gives the delay from its clock pin to its registers
# as the earliest and latest clock tree paths. Their mean is taken.
set lane_lib ""
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  if { [file tail $lib] eq "frd_lane_slow.lib" } {
    set lane_lib $lib
  }
}
set stream [open $lane_lib]
set text [read $stream]
close $stream
set insertion {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if { ![regexp $pattern $text -> value] } {
    error "no $kind on the lane clock pin in $lane_lib"
  }
  lappend insertion $value
}
set lane_insertion [expr { ([lindex $insertion 0] + [lindex $insertion 1]) / 2.0 }]
set lane_insertion_max [lindex $insertion 1]
utl::report [format "lane insertion at slow %.3f to %.3f ns, %.3f taken" {*}$insertion $lane_insertion]

# ----------------------------------------------------------------------------
# Branch latencies
# ----------------------------------------------------------------------------

# Clock pins of the registers, latches and lanes below a clock net. With a
# variable name, the walk stops at clock gates and lists them there.
proc branch_sinks { net { gates_name "" } } {
  if { $gates_name ne "" } {
    upvar $gates_name gates
    set gates {}
  }
  set sinks {}
  set pending [list $net]
  while { $pending ne {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [loads_of $net] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
        lappend pending [[$cell findITerm X] getNet]
      } elseif { [string match sg13g2_inv_* $master] } {
        lappend pending [[$cell findITerm Y] getNet]
      } elseif { [string match sg13g2_*lgcp_* $master] && $gates_name ne "" } {
        lappend gates $cell
      } elseif { [string match sg13g2_*lgcp_* $master] } {
        lappend pending [[$cell findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Latest rising arrival of a clock at a pin, slow corner
proc arrival { pin { clock clk_a } } {
  sta::redirect_string_begin
  report_arrival -scene slow [get_pins $pin]
  set text [sta::redirect_string_end]
  if { [regexp "\\($clock \\^\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late] } {
    return $late
  }
  return ""
}

# Mean, earliest and latest arrival over a branch's sinks. Under a test mux
# whose output carries a generated clock, clk_a is not propagated, so its
# arrival at the mux input, the mux's own delay and the generated clock's
# delay from the mux output stand in for it.
proc branch_latency { net lane_insertion { clock clk_a } { offset 0.0 } } {
  return [sink_latency [branch_sinks $net] $lane_insertion $clock $offset]
}

proc sink_latency { sinks lane_insertion { clock clk_a } { offset 0.0 } } {
  set values {}
  foreach iterm $sinks {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set value [arrival $pin $clock]
    if { $value eq "" } {
      continue
    }
    set value [expr { $value + $offset }]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set value [expr { $value + $lane_insertion }]
    }
    lappend values $value
  }
  if { $values eq {} } {
    return ""
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [expr { $sum / [llength $values] }] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc arc_delay { from to } {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $from] -to [get_pins $to] -scene slow
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline {Delay = (-?[0-9.]+)} $text]
  return [tcl::mathfunc::max {*}[lmap {all value} $delays { set value }]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Branches are the trunk's loads, the lane pairs and the spine taps, the
# clock gates below the taps, and the clk_a input of the TX launch test mux.
# A tap is measured by the latest of its groups (its own registers, and the
# registers of each clock gate) and a gate by its own registers. The latest
# branch sets the target, and every other branch gets delay cells ahead of
# its input until its mean is within 0.1 ns of it. Gates are moved only in
# a round where no tap moved, so that they are not moved twice. The dealer's
# bus clock had arrived 0.4 ns after the host gates of the same tap.
# The TX registers sit on the chip's pins, and in shift mode they must
# arrive with the other pin registers, so their test branch is balanced
# too. Delay there moves only the test clock. The other test branches carry
# clk_a in the flow's constraints, so timing repair sees their shift paths
# and mends their holds. The delays are those of the cells at the slow
# corner with a light load.
set root  [$block findInst clk_core_root]
set trunk [[$root findITerm X] getNet]
set branches {}
set gate_branches {}
foreach iterm [loads_of $trunk] {
  set inst [$iterm getInst]
  set net [[$inst findITerm X] getNet]
  lappend branches [list $inst A $net]
  branch_sinks $net gates
  foreach gate $gates {
    lappend gate_branches [list $gate CLK [[$gate findITerm GCLK] getNet]]
  }
}
set launch_mux [$block findInst u_test_clocks.u_mux_txl.u_cell]
lappend branches [list $launch_mux A1 [[$launch_mux findITerm X] getNet]]
set branches [concat $branches $gate_branches]

proc measure { inst pin net lane_insertion } {
  if { $pin eq "A" } {
    set groups {}
    set own [branch_sinks $net gates]
    if { $own ne {} } {
      lappend groups [sink_latency $own $lane_insertion]
    }
    foreach gate $gates {
      lappend groups [branch_latency [[$gate findITerm GCLK] getNet] $lane_insertion]
    }
    set latest {}
    foreach group $groups {
      if { $group ne {} && ($latest eq {} || [lindex $group 0] > [lindex $latest 0]) } {
        set latest $group
      }
    }
    return $latest
  }
  set figures [branch_latency $net $lane_insertion]
  if { $figures ne {} || $pin ne "A1" } {
    return $figures
  }
  set name [$inst getName]
  sta::redirect_string_begin
  report_arrival -scene slow [get_pins $name/X]
  set text [sta::redirect_string_end]
  if { ![regexp {\((\S+) \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> clock at_output] } {
    return {}
  }
  set offset [expr { [arrival $name/A1] + [arc_delay $name/A1 $name/X] - $at_output }]
  return [branch_latency $net $lane_insertion $clock $offset]
}

set steps {
  sg13g2_dlygate4sd3_1 0.65
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2         0.15
}

# Delay cell between an input pin and the net that feeds it
proc add_delay { inst pin cell name } {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set input [$iterm getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $iterm disconnect
  [$stage findITerm A] connect $input
  [$stage findITerm X] connect $net
  $iterm connect $net
  set box [$inst getBBox]
  $stage setLocation [$box xMin] [$box yMin]
  $stage setPlacementStatus PLACED
}

set added 0
for { set round 0 } { $round < 5 } { incr round } {
  set latency {}
  foreach branch $branches {
    lassign $branch inst pin net
    set figures [measure $inst $pin $net $lane_insertion]
    if { $figures ne {} } {
      lappend latency [list $inst $pin {*}$figures]
    }
  }
  set target [tcl::mathfunc::max {*}[lmap entry $latency {
    expr { [lindex $entry 1] ne "A1" ? [lindex $entry 2] : 0.0 }
  }]]
  set moved 0
  set taps_moved 0
  foreach entry $latency {
    lassign $entry inst pin mean low high count
    set short [expr { $target - $mean }]
    utl::report [format "round %d %-40s mean %.3f ns (%.3f to %.3f, %d sinks), %.3f ns short" \
      $round "[$inst getName]/$pin" $mean $low $high $count $short]
    if { $pin eq "CLK" && $taps_moved > 0 } {
      continue
    }
    if { $pin ne "CLK" && $short >= 0.1 } {
      incr taps_moved
    }
    while { $short >= 0.1 } {
      foreach {cell delay} $steps {
        if { $delay <= $short + 0.05 } {
          break
        }
      }
      add_delay $inst $pin $cell "clk_balance_[incr added]"
      set short [expr { $short - $delay }]
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::report [format "clock balance: %d delay cells, target %.3f ns at slow" $added $target]

# Trunk kept as built, with its supplies tied first
global_connect
foreach inst [$block getInsts] {
  if { [string match clk_* [$inst getName]] || [string match tx_clk_delay_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Output pad drivers
# The shift constraints give spi_miso 10 ns of its 40 ns period, and a
# placement buffer of size 2 drove the 1.3 mm wire from the spine to its
# pad, which then saw a 1.06 ns slew. The budget was missed by 0.085 ns at
# slow. The flow's constraints time that pin on spi_sck with room to spare,
# so repair never sees it, and every output pad driver that repair may
# change is made a buf_8 here. The TX pin paths are kept as built.
foreach pad [$block getInsts] {
  if { ![[$pad getMaster] isPad] || [$pad findITerm c2p] == "NULL" || [[$pad findITerm c2p] getNet] == "NULL" } {
    continue
  }
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && ![$driver isDoNotTouch]
         && [regexp {^sg13g2_buf_[124]$} [[$driver getMaster] getName]] } {
      replace_cell [get_cells [$driver getName]] sg13g2_buf_8
      utl::report "[$driver getName] drives [$pad getName], now sg13g2_buf_8"
    }
  }
}
estimate_parasitics -placement

# TX pins out of the repair
# In a session with both corners the generated TX clocks take a mix of the
# corners' latencies, and the TX pins show setup misses of about 5 ns that
# do not exist. With them in view the repair ran 1,250 passes without
# gain, and one of its moves was a chain of 40 buffers ahead of
# u_merge.held_data_q[12], which then missed setup by 1.08 ns at sign-off.
# The TX pins are timed one corner at a time below and by sign-off, so they
# are left out of this repair and put back after it. route_setup.tcl does
# the same around the repair after global routing.
set tx_pins [get_ports {tx_clk tx_frame tx_flux[*] tx_tone[*]}]
set_false_path -to $tx_pins
repair_timing_helper
unset_path_exceptions -to $tx_pins

# ----------------------------------------------------------------------------
# Holds that the flow's timing does not see
# ----------------------------------------------------------------------------

proc driver_cell { net } {
  while { $net != "NULL" } {
    set source "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { $source == "NULL" || ![string match sg13g2_buf_* [[$source getMaster] getName]] } {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return "NULL"
}

# TX register data inputs
# The launch clock reaches the TX registers 1.4 ns at slow after the core
# clock reaches the registers that feed them, through the launch register,
# its test mux and a small tree, and up to nine of their data inputs missed
# hold by 0.52 ns. In a session with both corners the timer gives the
# generated launch clock a mix of the corners' latencies, and repair left
# them alone, so each input short of hold at the slow corner gets delay
# cells here. The margin of 0.6 ns covers routing and the fast corner,
# where the mixed figure is far too pessimistic to use. With 0.25 ns, the
# routed tx_tone[4] missed hold by 0.03 ns at slow and 0.07 ns at fast.
set tx_delays 0
set tx_hold_margin 0.6
set tx_ports {tx_frame tx_flux[0] tx_flux[1]}
for { set bit 0 } { $bit < 24 } { incr bit } {
  lappend tx_ports "tx_tone\[$bit\]"
}
foreach port $tx_ports {
  set register [driver_cell [[[pad_of $port] findITerm c2p] getNet]]
  set data "[$register getName]/D"
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $data] -scenes slow] 0]
  if { $path eq "" } {
    continue
  }
  set short [expr { $tx_hold_margin - [get_property $path slack] }]
  if { $short <= 0 } {
    continue
  }
  set stages [expr { int(ceil($short / 0.5)) }]
  set net [[$register findITerm D] getNet]
  delay_line $net [list [$register findITerm D]] $stages tx_hold_[incr tx_delays]
  utl::report [format "%-28s hold %.3f ns at slow, %d delay cells" $data [get_property $path slack] $stages]

  # A far driver gets a buffer beside it for the wire to the line. Repair
  # cannot buffer a net whose only load is kept, and in the run of 1af7311
  # an o21ai_1 drove 1.1 mm to tx_hold_4_0 with a 2.59 ns slew (limit 2.51).
  # The buffer's net is kept too, since repair after global routing stopped
  # with RSZ-3006 on tx_hold_5_drive_net, all of whose loads are kept.
  set source ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set source [$iterm getInst]
    }
  }
  set first [$block findInst tx_hold_${tx_delays}_0]
  if { $source ne "" && ![[$source getMaster] isBlock] } {
    lassign [$source getLocation] source_x source_y
    lassign [$first getLocation] first_x first_y
    if { abs($source_x - $first_x) + abs($source_y - $first_y) > 200 * [$block getDbUnitsPerMicron] } {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] tx_hold_${tx_delays}_drive]
      set wire [odb::dbNet_create $block tx_hold_${tx_delays}_drive_net]
      $first setDoNotTouch 0
      [$first findITerm A] disconnect
      [$first findITerm A] connect $wire
      $first setDoNotTouch 1
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $wire
      $buffer setLocation $source_x $source_y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      $wire setDoNotTouch 1
      utl::report "[$source getName] drives tx_hold_${tx_delays}_0 through a buffer"
    }
  }
}

# Earliest shift clock arrival at a pin, slow corner
proc early_arrival { pin } {
  sta::redirect_string_begin
  report_arrival -scene slow [get_pins $pin]
  set text [sta::redirect_string_end]
  if { [regexp {\(clk_a \^\) r (-?[0-9.]+):} $text -> early] } {
    return $early
  }
  return ""
}

set pad_delay 0.4

# Net of the pad behind a net, through buffers and delay cells
proc pad_net { net } {
  while { $net != "NULL" } {
    set source "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { $source == "NULL" || [[$source getMaster] isPad] } {
      return $net
    }
    if { ![regexp {^sg13g2_(buf_|dlygate)} [[$source getMaster] getName]] } {
      return $net
    }
    set net [[$source findITerm A] getNet]
  }
  return $net
}

# Lane scan inputs
# In shift mode the tester may change a scan input at the clock edge at the
# pins, while the shift clock reaches a lane's first registers some 3 ns
# later at slow, after the lane's own tree, which the lane's view leaves
# out of its scan_in hold figure. Each lane scan input gets a delay line
# from its pad, long enough to cover the shift clock's earliest arrival at
# the lane pin and the lane's latest insertion, less the pad's own delay.
# shift_hold.tcl puts the RX lines on the same pads behind these.
set lines 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [string match scan_in* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend pins $iterm
    }
  }
  set at [early_arrival "[$inst getName]/clk"]
  if { $at eq "" } {
    error "no clk_a arrival at [$inst getName]/clk"
  }
  set stages [expr { int(ceil(($at + $lane_insertion_max - $pad_delay + $::env(HOLD_SLACK_MARGIN)) / 0.65)) }]
  foreach iterm $pins {
    set net [pad_net [$iterm getNet]]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    delay_line $net [list $iterm] $stages scan_in_delay_[incr lines]
    $net setDoNotTouch $kept
  }
  utl::report [format "%-40s %d scan inputs, shift clock from %.3f ns at slow, %d delay cells each" \
    [$inst getName] [llength $pins] $at $stages]
}

global_connect

detailed_placement
estimate_parasitics -placement
utl::report [format "after repair: setup %.3f ns at slow, hold %.3f ns at fast" \
  [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e9 }] \
  [expr { [sta::worst_slack_scene [sta::find_scene fast] min] * 1e9 }]]

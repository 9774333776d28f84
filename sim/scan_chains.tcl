# ============================================================================
# scan_chains.tcl : scan chains traced through a placed database
# ============================================================================

# Chains start at the SCAN_INPUTS ports and are followed through buffers,
# pads and lockup latches. SCAN_BLOCKS gives the shift count of each scan_in
# pin of a hardened lane ("u_lane0/scan_in[0] 326 ..."), so a chip chain is
# followed through the lane. With SCAN_TX_STAGE set, a chain that reaches no
# port ends on one more rising-edge register, the TX register that takes a
# lane's scan_out through its data input.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

array set block_chain {}
if { [info exists ::env(SCAN_BLOCKS)] } {
  foreach {pin shifts} $::env(SCAN_BLOCKS) {
    set block_chain($pin) $shifts
  }
}
set tx_stage [expr { [info exists ::env(SCAN_TX_STAGE)] && $::env(SCAN_TX_STAGE) }]

proc is_scan_flop { master } {
  return [expr { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" }]
}

proc is_lockup { master } {
  return [string match sg13g2_dllrq_* [$master getName]]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Clock polarity
# ----------------------------------------------------------------------------

# 0 if a clock pin follows the shift clock, 1 if it is inverted, -1 if the
# path back to the port is not understood. In shift mode the test muxes
# pass A1 (clk_a) and the core clock join passes A (the clk_a gate).
proc clock_polarity { net } {
  set parity 0
  for { set step 0 } { $step < 100 && $net != "NULL" } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [expr { [$bterm getName] == $::env(SCAN_CLOCK) ? $parity : -1 }]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return -1
    }
    set cell [[$driver getMaster] getName]
    switch -glob $cell {
      sg13g2_buf_*     { set net [pin_net $driver A] }
      sg13g2_dlygate*  { set net [pin_net $driver A] }
      sg13g2_inv_*     { set net [pin_net $driver A]; set parity [expr {1 - $parity}] }
      sg13g2_slgcp_*   { set net [pin_net $driver CLK] }
      sg13g2_lgcp_*    { set net [pin_net $driver CLK] }
      sg13g2_mux2_*    { set net [pin_net $driver A1] }
      sg13g2_or2_*     { set net [pin_net $driver A] }
      sg13g2_IOPadIn   { set net [pin_net $driver pad] }
      default          { return -1 }
    }
  }
  return -1
}

# ----------------------------------------------------------------------------
# Shift timing
# ----------------------------------------------------------------------------

# Times are in shift cycles from a rising edge of the shift clock. Inputs
# change a quarter cycle after the rising edge and outputs are read three
# quarters after it, as scan_tb.sv does.
proc next_edge { time polarity } {
  if { $polarity == 0 } {
    return [expr { floor($time) + 1.0 }]
  }
  return [expr { floor($time - 0.5) + 1.5 }]
}

# A lockup latch passes data while its GATE_N is low
proc through_latch { time polarity } {
  set phase [expr { $time - floor($time) }]
  if { $polarity == 0 } {
    return [expr { $phase >= 0.5 ? $time : floor($time) + 0.5 }]
  }
  return [expr { $phase < 0.5 ? $time : floor($time) + 1.0 }]
}

proc shifts_to_output { time } {
  return [expr { int(floor($time - 0.75)) + 1 }]
}

# ----------------------------------------------------------------------------
# One stage of a chain
# ----------------------------------------------------------------------------

# Everything that a net reaches through buffers, inverters and pads: scan
# inputs of flops, lockup latches, scan inputs of lanes, and ports, each
# with the parity of the data.
proc reach { net parity } {
  set stages {}
  set ports {}
  set queue [list [list $net $parity]]
  array set seen {}
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [info exists seen([$net getName])] } {
      continue
    }
    set seen([$net getName]) 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend ports [list [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set cell   [$master getName]
      set pin    [[$iterm getMTerm] getName]
      if { $pin == "SCD" && [is_scan_flop $master] } {
        lappend stages [list flop $inst $pin $parity]
      } elseif { $pin == "D" && [is_lockup $master] } {
        lappend stages [list latch $inst $pin $parity]
      } elseif { [info exists ::block_chain([$inst getName]/$pin)] } {
        lappend stages [list block $inst $pin $parity]
      } elseif { [string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell] } {
        lappend queue [list [pin_net $inst X] $parity]
      } elseif { [string match sg13g2_inv_* $cell] } {
        lappend queue [list [pin_net $inst Y] [expr {1 - $parity}]]
      } elseif { $cell == "sg13g2_IOPadIn" } {
        lappend queue [list [pin_net $inst p2c] $parity]
      } elseif { [string match sg13g2_IOPadOut* $cell] } {
        foreach bterm [[pin_net $inst pad] getBTerms] {
          lappend ports [list [$bterm getName] $parity]
        }
      }
    }
  }
  return [list $stages $ports]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chained 0
set broken 0
foreach input $::env(SCAN_INPUTS) {
  set bterm [$block findBTerm $input]
  if { $bterm == "NULL" } {
    puts "chain $input: no such port"
    incr broken
    continue
  }
  set net [$bterm getNet]
  set parity 0
  set time 0.25
  set flops 0
  set latches 0
  set falling 0
  set error ""
  array unset visited
  while { $error == "" } {
    lassign [reach $net $parity] stages ports
    if { [llength $stages] == 0 } {
      break
    }
    if { [llength $stages] > 1 } {
      set error "forks into [llength $stages] scan inputs after $flops flops"
      break
    }
    lassign [lindex $stages 0] kind inst pin parity
    if { [info exists visited([$inst getName])] } {
      set error "loops back to [$inst getName]"
      break
    }
    set visited([$inst getName]) 1
    switch $kind {
      flop {
        if { [string match spare_* [$inst getName]] } {
          set error "passes spare register [$inst getName]"
          break
        }
        set polarity [clock_polarity [pin_net $inst CLK]]
        if { $polarity < 0 } {
          set error "clock of [$inst getName] not traced to $::env(SCAN_CLOCK)"
          break
        }
        set time [next_edge $time $polarity]
        incr flops
        incr falling $polarity
        set net [pin_net $inst Q]
      }
      latch {
        set polarity [clock_polarity [pin_net $inst GATE_N]]
        if { $polarity < 0 } {
          set error "gate of [$inst getName] not traced to $::env(SCAN_CLOCK)"
          break
        }
        set time [through_latch $time $polarity]
        incr latches
        set net [pin_net $inst Q]
      }
      block {
        set polarity [clock_polarity [pin_net $inst clk]]
        if { $polarity < 0 } {
          set error "clock of [$inst getName] not traced to $::env(SCAN_CLOCK)"
          break
        }
        for { set n 0 } { $n < $::block_chain([$inst getName]/$pin) } { incr n } {
          set time [next_edge $time $polarity]
        }
        set net [pin_net $inst [string map {scan_in scan_out} $pin]]
      }
    }
  }
  if { $error != "" } {
    puts "chain $input: $error"
    incr broken
    continue
  }
  set ends [lsort -unique [lmap port $ports { lindex $port 0 }]]
  if { [llength $ends] == 0 && $tx_stage } {
    set time [next_edge $time 0]
    set ends tx_register
  }
  puts "chain $input shifts [shifts_to_output $time] inverted $parity flops $flops falling $falling latches $latches ends [join $ends ,]"
  incr chained $flops
}

# Spare registers are counted apart. Each input of one must come from a tie
# cell alone, so it neither shifts nor loads.
proc tied { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

set total 0
set spares 0
set untied 0
foreach inst [$block getInsts] {
  if { ![is_scan_flop [$inst getMaster]] } {
    continue
  }
  if { ![string match spare_* [$inst getName]] } {
    incr total
    continue
  }
  incr spares
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![tied [$iterm getNet]] } {
      puts "spare [$inst getName]/[[$iterm getMTerm] getName] not tied"
      incr untied
    }
  }
}
puts "scan flops $total chained $chained broken $broken spares $spares untied $untied"

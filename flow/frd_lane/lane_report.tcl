# =============================================================================
# lane_report.tcl : lane timing, clock arrivals and SRAM hold
# =============================================================================

# Registers behind a clock gate, through the buffers of its own tree
proc gated_registers { gate } {
  set found {}
  set nets {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isSequential] } {
          lappend found [$inst getName]
        } elseif { ![$master isBlock] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Late arrival of the clock at every register and SRAM clock pin (the slow
# corner), each gated branch against the ungated registers, the tool's
# latency and skew for each scene, and the worst hold at the SRAM inputs for
# each scene. Spare registers have their clocks tied and are left out.
proc lane_clock_report { file } {
  set channel [open $file w]
  set block [ord::get_db_block]

  set registers {}
  set macros {}
  set gated {}
  foreach inst [$block getInsts] {
    if { [string match *gcp* [[$inst getMaster] getName]] } {
      lappend gated $inst
    }
  }
  set behind_gate [dict create]
  foreach gate $gated {
    foreach register [gated_registers $gate] {
      dict set behind_gate $register [$gate getName]
    }
  }
  set branches [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match spare_* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if { [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [get_pins [$inst getName]/$pin_name]
      if { [$master isBlock] && $pin_name in {A_CLK B_CLK} } {
        lappend macros [list [$inst getName]/$pin_name [get_property $pin arrival_max_rise]]
      } elseif { [$master isSequential] && $pin_name eq "CLK" && ![string match *gcp* [$master getName]] } {
        set arrival [get_property $pin arrival_max_rise]
        lappend registers $arrival
        if { [dict exists $behind_gate [$inst getName]] } {
          dict lappend branches [dict get $behind_gate [$inst getName]] $arrival
        } else {
          dict lappend branches ungated $arrival
        }
      }
    }
  }
  set registers [lsort -real $registers]
  set sum 0.0
  foreach arrival $registers {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $registers]}]
  puts $channel [format "Registers %d: earliest %.3f, latest %.3f, mean %.3f, spread %.3f ns" \
    [llength $registers] [lindex $registers 0] [lindex $registers end] $mean \
    [expr {[lindex $registers end] - [lindex $registers 0]}]]
  foreach entry $macros {
    lassign $entry pin arrival
    puts $channel [format "  %-32s %.3f ns (%+.3f from the register mean)" $pin $arrival [expr {$arrival - $mean}]]
  }

  # Each gated branch against the mean of the ungated registers
  if { [dict exists $branches ungated] } {
    set ungated [dict get $branches ungated]
    set ungated_mean [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    puts $channel [format "Ungated registers %d: mean %.3f ns" [llength $ungated] $ungated_mean]
    foreach gate [lsort [dict keys $branches]] {
      if { $gate eq "ungated" } {
        continue
      }
      set arrivals [lsort -real [dict get $branches $gate]]
      set branch_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $channel [format "  %-40s %4d registers, mean %.3f ns (%+.3f from the ungated mean), spread %.3f ns" \
        $gate [llength $arrivals] $branch_mean [expr {$branch_mean - $ungated_mean}] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
  }

  set inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
  foreach name [get_scenes] {
    puts $channel "\nScene $name"
    close $channel
    report_clock_latency -scenes $name -digits 3 >> $file
    report_clock_skew -hold -scenes $name -digits 3 >> $file
    set channel [open $file a]
    set paths [find_timing_paths -path_delay min -to $inputs -scenes $name -group_path_count 1]
    if { [llength $paths] > 0 } {
      set worst [lindex $paths 0]
      puts $channel "Worst SRAM input hold: [sta::format_time [$worst slack] 3] ns at [get_full_name [$worst pin]]"
    }
  }
  close $channel
}

# Worst slack and total negative slack for each scene, then the worst
# endpoints of every path group.
proc lane_timing_report { file } {
  set channel [open $file w]
  foreach name [get_scenes] {
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1] { $path slack }]
      set worst [expr {[llength $slacks] > 0 ? [sta::format_time [tcl::mathfunc::min {*}$slacks] 3] : "none"}]
      puts $channel [format "%-5s %s worst slack %s ns" $name $delay $worst]
    }
  }
  close $channel
  report_tns -max -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $file
  report_checks -path_delay max -digits 3 -fields {slew capacitance fanout} >> $file
}

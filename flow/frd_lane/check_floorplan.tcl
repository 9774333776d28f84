# =============================================================================
# check_floorplan.tcl : placed lane against its floorplan and scan plan
# =============================================================================

source [file join [file dirname [info script]] sram_column.tcl]
source [file join [file dirname [info script]] release_floorplan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

set utilization_margin 0.5
set passed 0
set failed 0

proc verdict { ok name detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# LANE_SETTINGS holds the flow's resolved variables, one "NAME: value" a
# line. The databases come from LANE_RESULTS unless LANE_START_ODB or
# LANE_PLACED_ODB names another.
set settings {}
set channel [open $::env(LANE_SETTINGS)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^([A-Z_0-9]+): *(.*)$} $line match name value] } {
    dict set settings $name [string trim $value]
  }
}
close $channel

set start_odb  [env_or LANE_START_ODB  $::env(LANE_RESULTS)/3_2_place_iop.odb]
set placed_odb [env_or LANE_PLACED_ODB $::env(LANE_RESULTS)/3_place.odb]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
read_db $placed_odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
puts "Start of placement: $start_odb"
puts "Placed:             $placed_odb"

# -----------------------------------------------------------------------------
# Utilization at the start of placement
# -----------------------------------------------------------------------------

# Standard cells, ties and macros over the lane area, as the lane was sized
# in release 1.2. The outline is fixed since, so the margin is a ceiling
# only. The share of the core is given as well.
set start_block [[$start_db getChip] getBlock]
set instance_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set start_die  [$start_block getDieArea]
set utilization [expr {100.0 * $instance_area / (double([$start_die dx]) * [$start_die dy])}]
set core_utilization [expr {100.0 * $instance_area / (double([$start_core dx]) * [$start_core dy])}]
set ceiling [expr {[dict get $settings LANE_UTILIZATION] + $utilization_margin}]
verdict [expr {$utilization <= $ceiling}] utilization \
  [format "%.2f%% of the lane at the start of placement (%.2f%% of the core), at most %.1f%%" \
  $utilization $core_utilization $ceiling]

# -----------------------------------------------------------------------------
# Outline and pins of release 1.2
# -----------------------------------------------------------------------------

proc box_list { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

verdict [expr {$dbu == $::release_dbu && [box_list $die] eq $::release_die}] "release outline" \
  "die [box_list $die], release 1.2 $::release_die"
verdict [expr {[box_list [$block getCoreArea]] eq $::release_core}] "release core" \
  "core [box_list [$block getCoreArea]], release 1.2 $::release_core"

set released {}
set pin_faults {}
foreach {name layer x1 y1 x2 y2 status} $::release_pins {
  dict set released $name 1
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    lappend pin_faults "$name missing"
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box] [$bpin getPlacementStatus]]
    }
  }
  if { $shapes ne [list [list $layer $x1 $y1 $x2 $y2 $status]] } {
    lappend pin_faults "$name at $shapes, release 1.2 $layer $x1 $y1 $x2 $y2 $status"
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && ![dict exists $released [$bterm getName]] } {
    lappend pin_faults "[$bterm getName] not in release 1.2"
  }
}
verdict [expr {[llength $pin_faults] == 0}] "release pins" \
  "[expr {[llength $::release_pins] / 7}] pins of release 1.2, [llength $pin_faults] differ [lrange $pin_faults 0 2]"

# -----------------------------------------------------------------------------
# SRAM column
# -----------------------------------------------------------------------------

proc in_um { value } {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set keepouts {}
foreach {wrapper orientation margins} $::sram_column {
  set inst [sram_instance $block $wrapper]
  set box  [$inst getBBox]

  verdict [expr {[$inst getOrient] eq $orientation}] "$wrapper orientation" \
    "[$inst getOrient], planned $orientation"

  set halo [$inst getTransformedHalo]
  if { $halo == "NULL" } {
    verdict 0 "$wrapper halo" "none set"
    continue
  }
  set measured [list [in_um [$halo xMin]] [in_um [$halo yMin]] [in_um [$halo xMax]] [in_um [$halo yMax]]]
  set planned  [lmap margin $margins { format %.2f $margin }]
  verdict [expr {$measured eq $planned}] "$wrapper halo" "west south east north $measured, planned $planned"

  lassign $margins west south east north
  set x1 [expr {max([$die xMin], [$box xMin] - round($west * $dbu))}]
  set y1 [expr {max([$die yMin], [$box yMin] - round($south * $dbu))}]
  set x2 [expr {min([$die xMax], [$box xMax] + round($east * $dbu))}]
  set y2 [expr {min([$die yMax], [$box yMax] + round($north * $dbu))}]
  lappend keepouts [list $wrapper $x1 $y1 $x2 $y2]

  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { ![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 \
      && [$area xMax] >= $x2 && [$area yMax] >= $y2 } {
      set covered 1
    }
  }
  verdict $covered "$wrapper keep-out" "hard placement blockage over the macro and its halo"
}

# Cells clear of macros and halos
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout wrapper x1 y1 x2 y2
    if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
      lappend intruders "[$inst getName] in $wrapper"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-outs clear" \
  "[llength $intruders] cells inside a macro keep-out [lrange $intruders 0 4]"

# The 2P macros face each other across the band with their pins, and the
# 1P macro turns its pins south to the logic.
set tone  [[sram_instance $block u_sram_tone] getBBox]
set track [[sram_instance $block u_sram_track] getBBox]
set coef  [[sram_instance $block u_sram_coef] getBBox]
set band  [expr {([$tone yMin] - [$track yMax]) / double($dbu)}]
verdict [expr {[$tone yMax] == [[$block getCoreArea] yMax] && [$track yMax] < [$tone yMin] && [$coef yMax] < [$track yMin]}] \
  "column order" "u_sram_tone on the north edge, then u_sram_track, then u_sram_coef"
verdict [expr {$band >= [dict get $settings SRAM_BAND_MIN]}] "band width" \
  [format "%.2f um between the 2P pin edges, minimum %s um" $band [dict get $settings SRAM_BAND_MIN]]

set y1 [expr {[$track yMax] + round([lindex [sram_halo u_sram_track] 3] * $dbu)}]
set y2 [expr {[$tone yMin] - round([lindex [sram_halo u_sram_tone] 1] * $dbu)}]
set band_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { ![[$inst getMaster] isBlock] && $x > [$tone xMin] && $x < [$tone xMax] && $y > $y1 && $y < $y2 } {
    set band_area [expr {$band_area + double([$box getDX]) * [$box getDY]}]
  }
}
set density [expr {$band_area / (double([$tone xMax] - [$tone xMin]) * ($y2 - $y1))}]
set ceiling [dict get $settings SRAM_BAND_DENSITY]
verdict [expr {$density <= $ceiling}] "band density" \
  [format "%.1f%% of the band between the halos, ceiling %.0f%%" [expr {100 * $density}] [expr {100 * $ceiling}]]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set off_edge {}
set signal_pins 0
set straps {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] >= [[$block getCoreArea] dy] } {
          dict lappend straps [$bterm getName] [$box xMin]
        }
      }
    }
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if { [$bpin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM} || [$box yMin] != [$die yMin] } {
      lappend off_edge [$bterm getName]
    }
  }
}
verdict [expr {[llength $off_edge] == 0}] "signal pins" \
  "$signal_pins pins, [llength $off_edge] off the south edge [lrange $off_edge 0 4]"
verdict [expr {[dict exists $straps VDD] && [dict exists $straps VSS]}] "supply pins" \
  "[join [lmap net {VDD VSS} { format "%s %d" $net [expr {[dict exists $straps $net] ? [llength [dict get $straps $net]] : 0}] }] {, }] full-height TopMetal1 straps"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Trace each chain from its scan-in port through SCD and Q to its scan-out,
# passing the buffers that placement may have put on the way.
proc is_buffer { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Next scan flop or scan-out port
proc chain_step { net } {
  set nets [list $net]
  while { [llength $nets] > 0 && [llength $nets] < 64 } {
    set buffered {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] eq "SCD" } {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [is_buffer $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend buffered [$output getNet]
            }
          }
        }
      }
    }
    set nets $buffered
  }
  return {}
}

# Spare registers are counted apart and never join a chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" } {
    if { [is_spare $inst] } {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}

set chained 0
set chains 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] match chain] } {
    continue
  }
  set step [chain_step [$bterm getNet]]
  set length 0
  set last ""
  set spares_on 0
  while { [lindex $step 0] eq "flop" && $length <= $scan_flops } {
    set last [lindex $step 1]
    incr spares_on [is_spare $last]
    incr length
    set step [chain_step [[$last findITerm Q] getNet]]
  }
  set ends_out [expr {$step eq [list port "scan_out\[$chain\]"]}]
  set ends_clean [expr {$last ne "" && ![string match {*stage1*} [$last getName]]}]
  verdict [expr {$length > 0 && $ends_out && $ends_clean && $spares_on == 0}] "scan chain $chain" \
    "$length flops, $spares_on spares, [expr {$ends_out ? "reaches" : "misses"}] scan_out\[$chain\], last [expr {$last eq "" ? "none" : [$last getName]}]"
  incr chained [expr {$length - $spares_on}]
  incr chains
}
verdict [expr {$chains == 4 && $chained == $scan_flops}] "scan coverage" \
  "$chains chains hold $chained of $scan_flops scan flops, $spare_flops spare registers apart"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The group count is derived again from the logic at the start of placement.
set audit   [spare_audit $block]
set planned [spare_group_count $start_block]
set groups  [dict get $audit groups]
verdict [expr {$groups == $planned}] "spare groups" \
  "$groups groups, [dict get $audit cells] cells, [dict get $audit registers] registers; 1% of [spare_logic_cells $start_block] logic cells is $planned groups"
set problems [dict get $audit problems]
verdict [expr {$groups > 0 && [llength $problems] == 0}] "spare cells" \
  "fixed, inputs tied, outputs open, off the chains: [llength $problems] faults [lrange $problems 0 2]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set tech_layers [lmap layer [[[ord::get_db] getTech] getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set lowest  [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
set stored_low  [[[[ord::get_db] getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set stored_high [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$highest eq "Metal5" && [lsearch $tech_layers $lowest] >= [lsearch $tech_layers Metal1] \
  && [lsearch $tech_layers $lowest] <= [lsearch $tech_layers $highest]}] "routing layers" \
  "flow signal layers $lowest to $highest, allowed Metal1 to Metal5"
verdict [expr {$stored_low eq $lowest && $stored_high eq $highest}] "database routing layers" \
  "$stored_low to $stored_high"

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}

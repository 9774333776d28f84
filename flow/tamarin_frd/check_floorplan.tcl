# ============================================================================
# check_floorplan.tcl : placed top held to its floorplan rules
# ============================================================================

if { [info exists ::env(TOP_ODB)] } {
  set odb $::env(TOP_ODB)
} else {
  set odb build/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base/3_place.odb
}
read_db $odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc verdict { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Die aspect
set aspect [expr { double(max([$die dx], [$die dy])) / min([$die dx], [$die dy]) }]
verdict [expr { $aspect <= 1.2 }] [format "die %.2f x %.2f um, aspect %.3f (at most 1.2)" \
  [um [$die dx]] [um [$die dy]] $aspect]

# IO cells outside the core
set io_count 0
set io_inside {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isPad] } {
    continue
  }
  incr io_count
  set box [$inst getBBox]
  if { [$box xMax] > [$core xMin] && [$box xMin] < [$core xMax] &&
       [$box yMax] > [$core yMin] && [$box yMin] < [$core yMax] } {
    lappend io_inside [$inst getName]
  }
}
verdict [expr { $io_count > 0 && [llength $io_inside] == 0 }] \
  [string trim "$io_count IO cells, [llength $io_inside] reaching into the core $io_inside"]

# Lane orientation
set planned {u_lane0 R0 u_lane1 MY u_lane2 MX u_lane3 R180}
set lanes {}
foreach {name orient} $planned {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    verdict 0 "$name is missing"
    continue
  }
  lappend lanes $inst
  set status [$inst getPlacementStatus]
  verdict [expr { [$inst getOrient] eq $orient && $status in {FIRM LOCKED COVER} }] \
    "$name placed $status in [$inst getOrient] (planned $orient)"
}

# Channels between lanes
# Lanes side by side must be at most 30 um apart. Lanes one above the other
# are separated by the spine, which is not a plain channel.
foreach first $lanes {
  foreach second $lanes {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
    set overlap_y [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
    if { $overlap_x > 0 && $overlap_y > 0 } {
      verdict 0 "[$first getName] overlaps [$second getName]"
    } elseif { $overlap_y > 0 } {
      set gap [um [expr { -$overlap_x }]]
      verdict [expr { $gap <= 30.0 }] [format "channel %s to %s %.2f um (at most 30)" \
        [$first getName] [$second getName] $gap]
    }
  }
}

# Pins facing the spine
set south_top    [tcl::mathfunc::min {*}[lmap inst $lanes { [$inst getBBox] yMax }]]
set north_bottom [tcl::mathfunc::max {*}[lmap inst $lanes { [$inst getBBox] yMin }]]
set spine_centre [expr { ($south_top + $north_bottom) / 2.0 }]
set top_level    [[$tech findLayer Metal5] getRoutingLevel]
foreach inst $lanes {
  set box [$inst getBBox]
  if { [$box yMin] > $spine_centre } {
    set edge [$box yMin]
  } else {
    set edge [$box yMax]
  }
  set off_edge 0
  set off_layers 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr count
    set pin [$iterm getBBox]
    if { abs([$pin yMin] - $edge) > $dbu && abs([$pin yMax] - $edge) > $dbu } {
      incr off_edge
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level } {
          incr off_layers
        }
      }
    }
  }
  verdict [expr { $count > 0 && $off_edge == 0 && $off_layers == 0 }] \
    "[$inst getName] $count signal pins on its spine edge ($off_edge elsewhere, $off_layers above Metal5)"
}

# Routing layers
set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr { [$block getMinRoutingLayer] >= 1 && [$block getMaxRoutingLayer] == $top_level }] \
  "signal routing from $lowest to $highest (Metal1 to Metal5)"

# Spare cells
# The group count is derived again from the logic at the start of placement,
# and every group lies in the spine between the lane rows.
source [file join [file dirname [info script]] .. common spares.tcl]
if { [info exists ::env(TOP_START_ODB)] } {
  set start_odb $::env(TOP_START_ODB)
} else {
  set start_odb [file join [file dirname $odb] 3_2_place_iop.odb]
}
set audit [spare_audit $block]
set groups [dict get $audit groups]
if { [file exists $start_odb] } {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_odb
  set start_block [[$start_db getChip] getBlock]
  set planned [spare_group_count $start_block]
  verdict [expr { $groups == $planned }] [format "%d spare groups, %d cells, %d registers (1%% of %d logic cells at %s is %d groups)" \
    $groups [dict get $audit cells] [dict get $audit registers] [spare_logic_cells $start_block] [file tail $start_odb] $planned]
} else {
  verdict 0 "spare groups: no start of placement $start_odb"
}
set problems [dict get $audit problems]
verdict [expr { $groups > 0 && [llength $problems] == 0 }] \
  [string trim "spare cells fixed, inputs tied, outputs open, off the chains: [llength $problems] faults [lrange $problems 0 2]"]
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [is_spare $inst] && ([$box yMin] < $south_top || [$box yMax] > $north_bottom) } {
    lappend outside [$inst getName]
  }
}
verdict [expr { [llength $outside] == 0 }] \
  [string trim "spare cells in the spine: [llength $outside] outside [lrange $outside 0 2]"]

if { $failures > 0 } {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"

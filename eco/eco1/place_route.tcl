# ============================================================================
# place_route.tcl : ECO placement, routing and fillers on the routed chip
# ============================================================================

# Flip-flops, latches and clock gates of the kit, which odb does not mark
proc is_sequential { master } {
  return [regexp {^sg13g2_(s?dfr|sdfb|dl[hl]|s?lgcp)} [$master getName]]
}

# The fillers are put back under their own names where the new cells leave
# room, so that no start cell counts as removed.
proc remove_fillers_kept {} {
  set block [ord::get_db_block]
  set ::eco_fillers {}
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] 1
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      lappend ::eco_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
}

proc restore_fillers { log prefix } {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![dict exists $::eco_cells [$inst getName]] } {
      lappend boxes [$inst getBBox]
    }
  }
  set restored 0
  foreach filler $::eco_fillers {
    lassign $filler name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set x2 [expr { $x + [$cell getWidth] }]
    set y2 [expr { $y + [$cell getHeight] }]
    set free 1
    foreach box $boxes {
      if { $x < [$box xMax] && [$box xMin] < $x2 && $y < [$box yMax] && [$box yMin] < $y2 } {
        set free 0
        break
      }
    }
    if { $free } {
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    } else {
      puts $log "filler $name gives way"
    }
  }
  fill_gaps $prefix
  global_connect
  check_placement
  utl::report "ECO: $restored of [llength $::eco_fillers] fillers restored"
}

# New and changed cells are legalized with every other cell locked.
proc legalize { insts log } {
  set block [ord::get_db_block]
  set movable [dict create]
  foreach inst $insts {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    puts $log [format "placed %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
}

# Only the named nets are routed again, then antennas are mended.
proc reroute { names stem log } {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $log "$stem: nets rerouted [llength $names]"
  foreach name [lsort $names] {
    puts $log "$stem: rerouted $name"
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for { set round 1 } { $round <= 5 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
}

# The placer's filler_placement takes existing fillers for free sites, so
# the gaps that the restored fillers leave are filled here, row by row,
# widest filler first.
proc fill_gaps { prefix } {
  set block [ord::get_db_block]
  set masters [lsort -command { apply {{a b} { expr { [$b getWidth] - [$a getWidth] } }} } \
    [lmap name $::env(FILL_CELLS) { [ord::get_db] findMaster $name }]]
  set rows [$block getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  set bottom [lindex [lsort -integer [lmap row $rows { [$row getBBox] yMin }]] 0]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" } {
      continue
    }
    set box [$inst getBBox]
    set first [expr { ([$box yMin] - $bottom) / $height }]
    set last [expr { ([$box yMax] - $bottom - 1) / $height }]
    for { set index $first } { $index <= $last } { incr index } {
      dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
  }
  set added 0
  foreach row $rows {
    set box [$row getBBox]
    set index [expr { ([$box yMin] - $bottom) / $height }]
    set spans {}
    if { [dict exists $taken $index] } {
      set spans [dict get $taken $index]
    }
    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    set x $origin
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span start end
      set start [expr { min($start, [$box xMax]) }]
      # Sites start on the row's grid; a gap narrower than a site, as at an
      # off-grid pad edge, takes no filler, as in the released chip
      set x [expr { $origin + (($x - $origin + $site - 1) / $site) * $site }]
      while { $x + $site <= $start } {
        foreach master $masters {
          if { $x + [$master getWidth] <= $start } {
            break
          }
        }
        set inst [odb::dbInst_create $block $master ${prefix}[incr added]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        set x [expr { $x + [$master getWidth] }]
      }
      set x [expr { max($x, $end) }]
    }
  }
  utl::report "ECO: $added fillers in the gaps"
}

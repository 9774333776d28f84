# =============================================================================
# spares.tcl : spare cell groups, their placement and their checks
# =============================================================================

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

# Cells of one group by name suffix. The register is the scan flop that the
# level's own registers use, found at run time.
set ::spare_gates {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  and2  sg13g2_and2_1
  or2   sg13g2_or2_1
  inv   sg13g2_inv_1
  mux2  sg13g2_mux2_1
  buf1  sg13g2_buf_1
  buf4  sg13g2_buf_4
}
set ::spare_tie       sg13g2_tielo
set ::spare_tie_pin   L_LO
set ::spare_fraction  0.01

# A tie drives at most the library's default fanout limit.
set ::spare_tie_fanout 8

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "no cell $name"
  }
  return $master
}

proc is_spare { inst } {
  return [string match spare_* [$inst getName]]
}

proc is_scan_master { master } {
  return [expr { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" }]
}

proc is_tie_master { master } {
  return [string match sg13g2_tie* [$master getName]]
}

# Most common scan flop among the level's own registers
proc spare_register_master { block } {
  set count [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![is_spare $inst] && [is_scan_master $master] } {
      dict incr count [$master getName]
    }
  }
  if { [dict size $count] == 0 } {
    error "no scan flops to copy"
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $count]
  return [spare_master [lindex $ranked 0]]
}

proc spare_group_cells { block } {
  set cells {}
  foreach {suffix name} $::spare_gates {
    lappend cells $suffix [spare_master $name]
  }
  lappend cells scanreg [spare_register_master $block]
  return $cells
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

# The level's logic cells: standard cells other than ties, spares,
# physical-only cells and what scan stitching adds (scan_*).
proc spare_logic_cells { block } {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isPad] || [$master getType] ne "CORE" } {
      continue
    }
    if { [is_spare $inst] || [is_tie_master $master] || [string match scan_* [$inst getName]] } {
      continue
    }
    incr count
  }
  return $count
}

# One percent of the logic cells in whole groups
proc spare_group_count { block } {
  set per_group [expr { [llength $::spare_gates] / 2 + 1 }]
  set groups [expr { int(round($::spare_fraction * [spare_logic_cells $block] / $per_group)) }]
  return [expr { max(1, $groups) }]
}

# -----------------------------------------------------------------------------
# Free space
# -----------------------------------------------------------------------------

proc boxes_overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

proc rect_list { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Blockages, region boxes and placed cells, which no group may touch
proc spare_obstacles { block } {
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [rect_list [$blockage getBBox]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [rect_list $box]
    }
  }
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      lappend boxes [rect_list [$inst getBBox]]
    }
  }
  return $boxes
}

proc spare_free { box obstacles } {
  foreach obstacle $obstacles {
    if { [boxes_overlap $box $obstacle] } {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Rows by their lower edge
proc spare_rows { block } {
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] $row
  }
  return $rows
}

# Two abutting rows at a point: the register and its ties on the lower one,
# the gates on the upper one. Returns the places or {} where they do not fit.
proc spare_layout { rows x y lower upper obstacles } {
  set row_ys [lsort -integer [dict keys $rows]]
  set index -1
  foreach row_y $row_ys {
    if { $row_y <= $y } {
      incr index
    }
  }
  if { $index < 0 || $index + 1 >= [llength $row_ys] } {
    return {}
  }
  set places {}
  foreach cells [list $lower $upper] offset {0 1} {
    set row [dict get $rows [lindex $row_ys [expr { $index + $offset }]]]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set at [expr { $origin + ($x - $origin) / $site * $site }]
    set width 0
    foreach cell $cells {
      incr width [[lindex $cell 1] getWidth]
    }
    set span [list $at [$box yMin] [expr { $at + $width }] [$box yMax]]
    if { $at < [$box xMin] || $at + $width > [$box xMax] || ![spare_free $span $obstacles] } {
      return {}
    }
    foreach cell $cells {
      lassign $cell name master
      lappend places [list $name $master $at [$box yMin] [$row getOrient]]
      incr at [$master getWidth]
    }
  }
  return $places
}

# Spread the groups over AREAS (boxes in database units) on a square grid,
# made finer until enough grid points take a whole group, then take evenly
# spaced points in row order.
proc spare_sites { block areas groups lower upper } {
  set rows [spare_rows $block]
  set obstacles [spare_obstacles $block]
  set total 0.0
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    set total [expr { $total + double($x2 - $x1) * ($y2 - $y1) }]
  }
  set pitch [expr { sqrt($total / $groups) }]
  for { set attempt 0 } { $attempt < 40 } { incr attempt } {
    set sites {}
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      set columns [expr { max(1, int(($x2 - $x1) / $pitch)) }]
      set lines   [expr { max(1, int(($y2 - $y1) / $pitch)) }]
      for { set line 0 } { $line < $lines } { incr line } {
        for { set column 0 } { $column < $columns } { incr column } {
          set x [expr { int($x1 + ($column + 0.5) * ($x2 - $x1) / $columns) }]
          set y [expr { int($y1 + ($line + 0.5) * ($y2 - $y1) / $lines) }]
          set places [spare_layout $rows $x $y $lower $upper $obstacles]
          if { $places ne {} } {
            lappend sites $places
          }
        }
      }
    }
    if { [llength $sites] >= $groups } {
      set chosen {}
      for { set group 0 } { $group < $groups } { incr group } {
        lappend chosen [lindex $sites [expr { int(($group + 0.5) * [llength $sites] / $groups) }]]
      }
      return $chosen
    }
    set pitch [expr { $pitch * 0.85 }]
  }
  error "no room for $groups spare groups"
}

# Create, tie and place the groups, fixed and kept from repair. Placement
# status is LOCKED, because the lane's placement report releases FIRM cells
# after global placement.
proc spare_insert { block areas } {
  set groups [spare_group_count $block]
  set cells  [spare_group_cells $block]

  # Ties per group from the input pin count
  set inputs 0
  foreach {suffix master} $cells {
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" } {
        incr inputs
      }
    }
  }
  set ties [expr { ($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout }]
  set tie_master [spare_master $::spare_tie]

  set lower {}
  for { set tie 0 } { $tie < $ties } { incr tie } {
    lappend lower [list tie$tie $tie_master]
  }
  lappend lower [list scanreg [dict get $cells scanreg]]
  set upper {}
  foreach {suffix master} $cells {
    if { $suffix ne "scanreg" } {
      lappend upper [list $suffix $master]
    }
  }

  set sites [spare_sites $block $areas $groups $lower $upper]
  set dbu [$block getDbUnitsPerMicron]
  set group 0
  foreach places $sites {
    set prefix [format "spare_g%02d" $group]
    foreach place $places {
      lassign $place suffix master x y orient
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
    }

    set pins {}
    foreach {suffix master} $cells {
      set inst [$block findInst ${prefix}_$suffix]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" } {
          lappend pins $iterm
        }
      }
    }
    for { set tie 0 } { $tie < $ties } { incr tie } {
      set net [odb::dbNet_create $block ${prefix}_low$tie]
      [[$block findInst ${prefix}_tie$tie] findITerm $::spare_tie_pin] connect $net
      foreach iterm [lrange $pins [expr { $tie * $::spare_tie_fanout }] [expr { ($tie + 1) * $::spare_tie_fanout - 1 }]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
    global_connect
    foreach place $places {
      [$block findInst ${prefix}_[lindex $place 0]] setDoNotTouch 1
    }

    set first [lindex $places 0]
    utl::report [format "%s at (%.1f %.1f) um" $prefix \
      [expr { [lindex $first 2] / double($dbu) }] [expr { [lindex $first 3] / double($dbu) }]]
    incr group
  }
  utl::report [format "Spares: %d groups of %d cells and %d ties, from %d logic cells" \
    $groups [expr { [llength $cells] / 2 }] $ties [spare_logic_cells $block]]
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Spare groups found in a database, with what is wrong with them: returns
# a dict with groups, cells, registers and a list of problems.
proc spare_audit { block } {
  set expected [lmap {suffix name} $::spare_gates { set suffix }]
  lappend expected scanreg
  set groups [dict create]
  set cells 0
  set registers 0
  set problems {}
  foreach inst [$block getInsts] {
    if { ![is_spare $inst] } {
      continue
    }
    set name [$inst getName]
    if { ![regexp {^(spare_g[0-9]+)_(.+)$} $name match group suffix] } {
      lappend problems "$name is not in a group"
      continue
    }
    set master [$inst getMaster]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if { [is_tie_master $master] } {
      continue
    }
    incr cells
    dict lappend groups $group $suffix
    if { [is_scan_master $master] } {
      incr registers
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set net [$iterm getNet]
      if { [$mterm getIoType] eq "INPUT" } {
        set tied [expr { $net != "NULL" && [llength [$net getBTerms]] == 0 }]
        if { $tied } {
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] && ![is_tie_master [[$other getInst] getMaster]] } {
              set tied 0
            }
          }
        }
        if { !$tied } {
          lappend problems "$name/[$mterm getName] is not tied"
        }
      } elseif { $net != "NULL" } {
        foreach other [$net getITerms] {
          if { [$other isInputSignal] } {
            lappend problems "$name/[$mterm getName] drives [[$other getInst] getName]"
          }
        }
        if { [llength [$net getBTerms]] > 0 } {
          lappend problems "$name/[$mterm getName] drives a port"
        }
      }
    }
  }
  dict for {group suffixes} $groups {
    if { [lsort $suffixes] ne [lsort $expected] } {
      lappend problems "$group holds [lsort $suffixes]"
    }
  }
  return [dict create groups [dict size $groups] cells $cells registers $registers problems $problems]
}

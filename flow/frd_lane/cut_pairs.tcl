# =============================================================================
# cut_pairs.tcl : via cuts of two nets at the minimum space, rerouted
# =============================================================================

# The kit's Magic input grows every via cut by 0.11 um and shrinks it back,
# so that a via array reads as one contact. Two cuts of different nets at
# the minimum space of 0.22 um then read as one contact too, and sign-off's
# LVS reports a short that the layout does not have (run a2: Via1 cuts of
# net8218 and _13868_ on the B and C pins of one nor3). Each such pair is
# found here, and one of its nets is routed again.
proc via_cuts { block } {
  set cuts {}
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    $itr begin [$net getWire]
    while { [$itr getNextPath $path] } {
      while { [$itr getNextShape $shape] } {
        set item [$shape cget -shape]
        if { ![$item isVia] } {
          continue
        }
        set via [expr { [$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia] }]
        set box [$item getBox]
        lappend cuts [list [[[$via getBottomLayer] getUpperLayer] getName] [$net getName] \
          [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  return $cuts
}

# Cut centres of two nets on one layer whose grown cuts touch
proc cut_pairs { block } {
  set reach [expr { round(0.412 * [$block getDbUnitsPerMicron]) }]
  set bins [dict create]
  foreach cut [via_cuts $block] {
    lassign $cut layer net x y
    dict lappend bins [list $layer [expr { $x / 2000 }] [expr { $y / 2000 }]] $cut
  }
  set pairs {}
  dict for {key members} $bins {
    lassign $key layer bx by
    foreach cut $members {
      lassign $cut layer net x y
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set near [list $layer [expr { $bx + $dx }] [expr { $by + $dy }]]
          if { ![dict exists $bins $near] } {
            continue
          }
          foreach other [dict get $bins $near] {
            lassign $other - other_net ox oy
            if { $other_net ne $net && [string compare $net $other_net] < 0
                 && abs($ox - $x) <= $reach && abs($oy - $y) <= $reach } {
              lappend pairs [list $layer $net $other_net $x $y $ox $oy]
            }
          }
        }
      }
    }
  }
  return $pairs
}

# Each round routes the moved nets again, and any pair left after three
# rounds stops the stage.
proc reroute_cut_pairs { block route_args } {
  set pairs [cut_pairs $block]
  for { set round 1 } { $round <= 3 && [llength $pairs] > 0 } { incr round } {
    set blockages {}
    foreach pair $pairs {
      lassign $pair layer kept moved x y ox oy
      set net [$block findNet $moved]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }

      # A blockage of the cut's size on the metal below it, where the moved
      # cut stood, takes that access point away, so the router lands the
      # net's via elsewhere on the pin. A blockage on the cut layer itself
      # left one violation beside the kept cut after 27 minutes (probe on
      # a2's lane), and this one none after 3.
      set half [expr { round(0.095 * [$block getDbUnitsPerMicron]) }]
      set landing [[[[ord::get_db] getTech] findLayer $layer] getLowerLayer]
      lappend blockages [odb::dbObstruction_create $block $landing \
        [expr { $ox - $half }] [expr { $oy - $half }] [expr { $ox + $half }] [expr { $oy + $half }]]
      puts "Cut pair on $layer at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }]): $moved routed again beside $kept"
    }
    detailed_route {*}$route_args
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    set pairs [cut_pairs $block]
    puts "Cut pairs after round $round: [llength $pairs] $pairs"
  }
  if { [llength $pairs] > 0 } {
    error "cut pairs left at the minimum space: $pairs"
  }
}

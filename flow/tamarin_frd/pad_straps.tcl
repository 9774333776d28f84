# ============================================================================
# pad_straps.tcl : core ring joined to the VDD and VSS pads
# ============================================================================

# The kit's supply pads end their supply buses 2 um short of the inner edge,
# so the ring's -connect_to_pads finds no pin to join and leaves the ring
# unfed. Every core supply pad gets straps to its ring here instead. VDD
# leaves its pad on TopMetal2, where only the VDD pad has a bus. VSS leaves on
# the layer that the ring side does not use, so it crosses the outer VDD ring
# without touching it.

# Shared with the procedures below, which run inside the flow's own procedure
set ::strap_block [ord::get_db_block]
set ::strap_dbu   [$::strap_block getDbUnitsPerMicron]
set ::strap_core  [$::strap_block getCoreArea]
set ::strap_grid  [[[ord::get_db] getTech] getManufacturingGrid]
set block $::strap_block
set dbu   $::strap_dbu
set core  $::strap_core
set tech  [[ord::get_db] getTech]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]

# TopVia2 array made by the grid for the 10 um ring corners
set ::strap_via "NULL"
foreach candidate [$block getVias] {
  set box [$candidate getBBox]
  if { [[$candidate getBottomLayer] getName] eq "TopMetal1" &&
       [[$candidate getTopLayer] getName] eq "TopMetal2" &&
       [$box getDX] == 10 * $dbu && [$box getDY] == 10 * $dbu } {
    set ::strap_via $candidate
  }
}
if { $::strap_via == "NULL" } {
  error "no 10 um TopMetal1 to TopMetal2 via in the grid"
}
set ::strap_via_pitch [expr { 12 * $dbu }]

proc side_of { box } {
  set core $::strap_core
  if { [$box yMax] <= [$core yMin] } { return S }
  if { [$box yMin] >= [$core yMax] } { return N }
  if { [$box xMax] <= [$core xMin] } { return W }
  return E
}

# Ring segment of a net along one side
proc ring_segment { net side } {
  set best {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] || [$shape getWireShapeType] ne "RING" } {
        continue
      }
      set horizontal [expr { [$shape getDX] > [$shape getDY] }]
      if { ($side in {S N}) != $horizontal } {
        continue
      }
      set key [switch $side {
        S { expr { -[$shape yMin] } }
        N { expr { [$shape yMin] } }
        W { expr { -[$shape xMin] } }
        E { expr { [$shape xMin] } }
      }]
      if { $best eq {} || $key > [lindex $best 0] } {
        set best [list $key $shape]
      }
    }
  }
  return [lindex $best 1]
}

# Master shape placed in the die. The swig binding of dbTransform::apply
# does not take a Rect here, so the orientations are mapped directly.
proc placed_box { inst shape } {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set corners {}
  foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
    lappend corners [switch [$inst getOrient] {
      R0    { list $x $y }
      R90   { list [expr { $h - $y }] $x }
      R180  { list [expr { $w - $x }] [expr { $h - $y }] }
      R270  { list $y [expr { $w - $x }] }
      MX    { list $x [expr { $h - $y }] }
      MY    { list [expr { $w - $x }] $y }
      MXR90 { list $y $x }
      MYR90 { list [expr { $h - $y }] [expr { $w - $x }] }
    }]
  }
  lassign $corners first second
  set box [$inst getBBox]
  return [list \
    [expr { [$box xMin] + min([lindex $first 0], [lindex $second 0]) }] \
    [expr { [$box yMin] + min([lindex $first 1], [lindex $second 1]) }] \
    [expr { [$box xMin] + max([lindex $first 0], [lindex $second 0]) }] \
    [expr { [$box yMin] + max([lindex $first 1], [lindex $second 1]) }]]
}

# Pad bus on one layer, the shape nearest the core
proc pad_bus { iterm layer side } {
  set best {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [$shape getTechLayer] ne $layer } {
        continue
      }
      set box [placed_box [$iterm getInst] $shape]
      lassign $box x0 y0 x1 y1
      set key [switch $side {
        S { expr { $y1 } }
        N { expr { -$y0 } }
        W { expr { $x1 } }
        E { expr { -$x0 } }
      }]
      if { $best eq {} || $key > [lindex $best 0] } {
        set best [list $key $box]
      }
    }
  }
  return [lindex $best 1]
}

# TopMetal1 to TopMetal2 vias already in the grid, which a strap's own
# vias must not overlap. Two arrays laid over each other merged their cuts
# into oversized ones (TV2.a) and brought others too close (TV2.b).
set ::strap_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$::strap_block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] && [[[expr { [$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia] }] getTopLayer] getName] eq "TopMetal2" } {
        lappend ::strap_vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

proc via_free { x0 y0 x1 y1 } {
  set clear [expr { 2 * $::strap_dbu }]
  foreach box $::strap_vias {
    lassign $box bx0 by0 bx1 by1
    if { $x1 + $clear > $bx0 && $x0 - $clear < $bx1 && $y1 + $clear > $by0 && $y0 - $clear < $by1 } {
      return 0
    }
  }
  return 1
}

# Vias along the overlap of two boxes
proc drop_vias { swire box_a box_b } {
  lassign $box_a ax0 ay0 ax1 ay1
  lassign $box_b bx0 by0 bx1 by1
  set x0 [expr { max($ax0, $bx0) }]
  set y0 [expr { max($ay0, $by0) }]
  set x1 [expr { min($ax1, $bx1) }]
  set y1 [expr { min($ay1, $by1) }]
  set half [expr { 5 * $::strap_dbu }]
  set count 0
  for { set x [expr { $x0 + $half }] } { $x + $half <= $x1 } { incr x $::strap_via_pitch } {
    for { set y [expr { $y0 + $half }] } { $y + $half <= $y1 } { incr y $::strap_via_pitch } {
      set box [list [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]]
      if { ![via_free {*}$box] } {
        continue
      }
      odb::dbSBox_create $swire $::strap_via $x $y STRIPE
      lappend ::strap_vias $box
      incr count
    }
  }
  return $count
}

proc box_of { shape } {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Spans of an interval left free by the other supply net on one layer
proc free_spans { net layer strap along } {
  set other [expr { [$net getName] eq "VDD" ? "VSS" : "VDD" }]
  set gap [$layer getSpacing]
  lassign $strap x0 y0 x1 y1
  set blocked {}
  foreach swire [[$::strap_block findNet $other] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        set via [expr { [$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia] }]
        if { $layer ni [list [$via getBottomLayer] [$via getTopLayer]] } {
          continue
        }
      } elseif { [$shape getTechLayer] ne $layer } {
        continue
      }
      if { [$shape xMax] + $gap <= $x0 || [$shape xMin] - $gap >= $x1 ||
           [$shape yMax] + $gap <= $y0 || [$shape yMin] - $gap >= $y1 } {
        continue
      }
      if { $along eq "x" } {
        lappend blocked [list [expr { [$shape xMin] - $gap }] [expr { [$shape xMax] + $gap }]]
      } else {
        lappend blocked [list [expr { [$shape yMin] - $gap }] [expr { [$shape yMax] + $gap }]]
      }
    }
  }
  set low  [expr { $along eq "x" ? $x0 : $y0 }]
  set high [expr { $along eq "x" ? $x1 : $y1 }]
  set spans {}
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval from to
    if { $from > $low } {
      lappend spans [list $low [expr { min($from, $high) }]]
    }
    set low [expr { max($low, $to) }]
  }
  if { $low < $high } {
    lappend spans [list $low $high]
  }
  return [lmap span $spans {
    if { [lindex $span 1] - [lindex $span 0] < 10 * $::strap_dbu } { continue }
    set span
  }]
}

# A TopMetal plate wider than 30 um needs slits (Slt.c), so a strap that
# wide is laid as equal stripes of at most 28 um, 5 um apart, which is the
# space that TM2.bR needs beside TopMetal2 lines wider than 5 um. The span and
# the stripe width are rounded inwards to the 5 nm manufacturing grid. An
# exact share of the span in database units put the stripes of two VSS pads,
# and the via arrays centred on them, off that grid.
proc stripes { low high } {
  set grid   $::strap_grid
  set low    [expr { ($low + $grid - 1) / $grid * $grid }]
  set high   [expr { $high / $grid * $grid }]
  set widest [expr { 28 * $::strap_dbu }]
  set gap    [expr { 5 * $::strap_dbu }]
  set count  [expr { int(ceil(double($high - $low + $gap) / ($widest + $gap))) }]
  set width  [expr { ($high - $low - ($count - 1) * $gap) / $count / $grid * $grid }]
  set result {}
  for { set k 0 } { $k < $count } { incr k } {
    set from [expr { $low + $k * ($width + $gap) }]
    lappend result [list $from [expr { $from + $width }]]
  }
  return $result
}

# Straps
set margin [expr { 5 * $dbu }]
set joined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} } {
    continue
  }
  set pin   [expr { $master eq "sg13g2_IOPadVdd" ? "vdd" : "vss" }]
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  set side  [side_of [$inst getBBox]]
  set ring  [ring_segment $net $side]
  if { $ring eq {} } {
    error "no [$net getName] ring on side $side for [$inst getName]"
  }
  if { $pin eq "vdd" } {
    set layer $tm2
  } else {
    set layer [expr { $side in {S N} ? $tm1 : $tm2 }]
  }
  set bus_layer [expr { $pin eq "vdd" ? $tm2 : $tm1 }]
  set bus [pad_bus $iterm $bus_layer $side]

  # Strap from the bus to the far edge of the ring, kept within the core
  # span so that it never reaches the ring segments of the other sides.
  lassign $bus bx0 by0 bx1 by1
  if { $side in {S N} } {
    set x0 [expr { max($bx0 + $margin, [$core xMin]) }]
    set x1 [expr { min($bx1 - $margin, [$core xMax]) }]
    set y0 [expr { min($by0, [$ring yMin]) }]
    set y1 [expr { max($by1, [$ring yMax]) }]
  } else {
    set y0 [expr { max($by0 + $margin, [$core yMin]) }]
    set y1 [expr { min($by1 - $margin, [$core yMax]) }]
    set x0 [expr { min($bx0, [$ring xMin]) }]
    set x1 [expr { max($bx1, [$ring xMax]) }]
  }
  if { $x1 - $x0 < 10 * $dbu || $y1 - $y0 < 10 * $dbu } {
    error "[$inst getName] lies beyond the ring span"
  }

  # Pieces of the strap step round the other net's straps and vias.
  set along [expr { $side in {S N} ? "x" : "y" }]
  set swire [odb::dbSWire_create $net ROUTED]
  set pieces 0
  set vias 0
  foreach free [free_spans $net $layer [list $x0 $y0 $x1 $y1] $along] {
    foreach span [stripes {*}$free] {
      if { $along eq "x" } {
        set strap [list [lindex $span 0] $y0 [lindex $span 1] $y1]
      } else {
        set strap [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
      }
      odb::dbSBox_create $swire $layer {*}$strap STRIPE
      incr pieces
      if { [$ring getTechLayer] ne $layer } {
        incr vias [drop_vias $swire $strap [box_of $ring]]
      }
      if { $bus_layer ne $layer } {
        incr vias [drop_vias $swire $strap $bus]
      }
    }
  }
  incr joined
  utl::report [format "%-20s %s %-3s %d strap pieces on %s, %d vias" [$inst getName] $side \
    [$net getName] $pieces [$layer getName] $vias]
}
utl::report "$joined supply pads joined to the core ring"

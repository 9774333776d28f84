# =============================================================================
# cts_repair.tcl : SRAM clocks on the tree, then setup and hold repair
# =============================================================================

source [file join [file dirname [info script]] lane_report.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Ungated trunks and leaves
# -----------------------------------------------------------------------------

# Walk the tree from the clock port through its buffers, sorting its nets
# into trunks, which drive buffers or clock gates, and leaves, which drive
# only registers. The walk stops at the clock gates, so the SRAMs never land
# behind one.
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
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

set leaves {}
set trunks {}
set nets [list [$block findNet $::env(LANE_CLOCK_NET)]]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match *gcp* [[$inst getMaster] getName]] } {
        incr buffers
      } elseif { [is_buffer $inst] } {
        incr buffers
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      } elseif { [[$inst getMaster] isSequential] } {
        incr registers
      }
    }
    if { $buffers > 0 } {
      lappend trunks $net
    } elseif { $registers > 0 } {
      lappend leaves $net
    }
  }
  set nets $next
}

# -----------------------------------------------------------------------------
# Nearest leaf
# -----------------------------------------------------------------------------

set fanout_limit 8

proc driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  error "leaf [$net getName] has no driver"
}

proc sinks { net } {
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}

proc nearest_leaf { leaves x y fanout_limit } {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if { [sinks $leaf] >= $fanout_limit } {
      continue
    }
    lassign [driver_xy $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# -----------------------------------------------------------------------------
# Registers on the trunk
# -----------------------------------------------------------------------------

# The builder hangs a few registers straight on trunk nets. Their far ends
# are slow (in r1 track_word[13] on a buf_16 trunk net saw 182 ps at the
# typical corner, over the 150 ps clock slew limit), and the nets that feed
# the clock gates are a level above the leaves (in r3 three registers there
# were 0.5 ns early). Each such register moves to the nearest leaf that
# stays within the Liberty fanout limit of 8.
set moved 0
foreach trunk $trunks {
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [string match *gcp* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [nearest_leaf $leaves $pin_x $pin_y $fanout_limit] best best_distance
    if { $best eq "" } {
      error "no clock leaf for [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
puts "Registers moved from trunk nets to leaves: $moved"

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest ungated leaf that stays within the
# Liberty fanout limit of 8, so the macros are clocked with the registers
# around them.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] != "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [nearest_leaf $leaves $pin_x $pin_y $fanout_limit] best best_distance
    if { $best eq "" } {
      error "no clock leaf for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its driver" [$inst getName] [[$iterm getMTerm] getName] \
      [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which only the built tree
# gives, so the SDC is read again.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement

lane_clock_report $::env(REPORTS_DIR)/4_cts_clock_before_repair.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

lane_clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt

lane_timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt

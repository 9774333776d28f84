# =============================================================================
# cts_repair.tcl : SRAM clocks on the tree, then setup and hold repair
# =============================================================================

source [file join [file dirname [info script]] lane_report.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Ungated leaves
# -----------------------------------------------------------------------------

# Walk the tree from the clock port through its buffers. The walk stops at
# the arctangent's clock gate, so the SRAMs never land behind it.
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
set nets [list [$block findNet $::env(LANE_CLOCK_NET)]]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      } elseif { [[$inst getMaster] isSequential] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  set nets $next
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest ungated leaf that stays within the
# Liberty fanout limit of 8, so the macros are clocked with the registers
# around them.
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

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] != "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      if { [sinks $leaf] >= $fanout_limit } {
        continue
      }
      lassign [driver_xy $leaf] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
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

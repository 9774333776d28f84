# =============================================================================
# cts_prepare.tcl : SRAM clock pins held off the tree builder
# =============================================================================

# The tree builder gives macro clock pins a tree of their own and balances it
# to the registers only roughly (0.4 ns late on this lane). The SRAM clock
# pins are taken off the clock net here, and cts_repair.tcl hangs them on the
# register tree's leaves once it is built.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] != "NULL" } {
      if { [[$iterm getNet] getName] ne $::env(LANE_CLOCK_NET) } {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on $::env(LANE_CLOCK_NET)"
      }
      $iterm disconnect
      incr detached
    }
  }
}
puts "SRAM clock pins held off the tree: $detached"

source [file join [file dirname [info script]] gate_clones.tcl]

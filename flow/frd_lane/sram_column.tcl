# =============================================================================
# sram_column.tcl : SRAM column plan for placement and checks
# =============================================================================

# Column from the north edge down: wrapper instance, orientation, and halo in
# um on the placed west, south, east and north sides. Both 2P macros have
# their pins on the band between them, and the 1P macro faces the logic.
# A halo is kept as a box in the macro's own frame, and a box whose south
# margin exceeds its north one is turned inside out, so each macro has
# equal south and north margins.
set ::sram_column {
  u_sram_tone   R0  {60 4 60 4}
  u_sram_track  MX  {60 4 60 4}
  u_sram_coef   R0  {60 6 60 6}
}

# The column stands this far (um) in from the core's west edge. Metal1 to
# Metal4 are closed over the macros and Metal5 runs east-west, so every wire
# between the band and the logic leaves through one of the band's ends and
# runs down a channel beside the column. The 60 um halos keep both channels
# free of cells.
set ::sram_column_inset 60

# Planned halo of a macro
proc sram_halo { wrapper } {
  foreach {name orientation margins} $::sram_column {
    if { $name eq $wrapper } {
      return $margins
    }
  }
  error "no SRAM plan for $wrapper"
}

# Macro inside a wrapper
proc sram_instance { block wrapper } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]] } {
      return $inst
    }
  }
  error "no SRAM macro under $wrapper"
}

# Band cells and their 2P pins
# These are the capture registers on the outputs and the cells that drive
# the inputs, ties included. Clock and reset are not band content.
proc band_cells { block } {
  set cells {}
  set seen {}
  foreach wrapper {u_sram_tone u_sram_track} {
    set macro [sram_instance $block $wrapper]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64 } {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if { [$master isBlock] || [dict exists $seen $inst] } {
          continue
        }
        set capture [expr {[$iterm isOutputSignal] && [$other isInputSignal] && [$master isSequential]}]
        set driver  [expr {[$iterm isInputSignal] && [$other isOutputSignal]}]
        if { $capture || $driver } {
          dict set seen $inst 1
          lappend cells [list $inst $iterm]
        }
      }
    }
  }
  return $cells
}

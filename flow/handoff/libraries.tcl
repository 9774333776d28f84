# ============================================================================
# libraries.tcl : cell, pad and SRAM views at one corner
# ============================================================================

# Corner name, standard cells, pads, SRAMs
set handoff_corners {
  slow {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc corner_name { corner } {
  if { ![dict exists $::handoff_corners $corner] } {
    error "unknown corner $corner"
  }
  return [lindex [dict get $::handoff_corners $corner] 0]
}

source [file join [file dirname [info script]] .. common views.tcl]

proc read_corner_libraries { corner } {
  foreach view [signoff_views $corner] {
    read_liberty $view
  }
}

# Technology, cell, pad and SRAM abstracts, then any block's own. The
# sessions run in openroad with a database, so that the port budgets of
# the lane's constraints leave the SRAM clock pins out of the mean clock
# arrival, as they do in sign-off.
proc read_abstracts { args } {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  read_lef $platform/sg13g2_io.lef
  read_lef $platform/bondpad_70x70.lef
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
  }
  foreach lef $args {
    read_lef $lef
  }
}

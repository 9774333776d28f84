# ============================================================================
# views.tcl : Liberty views that sign-off reads, by corner
# ============================================================================

# Cells come from the flow platform, pads from the kit, and each SRAM from
# the platform where it has a view and from the kit otherwise, as sign-off
# reads them. The kit's libs.ref copies of the cells differ from the
# platform's, and gave one lane path 0.29 ns less.
proc signoff_views { corner { pads 1 } } {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set names {
    slow {slow_1p08V_125C  sg13g2_io_slow_1p08V_3p0V_125C  slow_1p08V_125C}
    typ  {typ_1p20V_25C    sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C}
    fast {fast_1p32V_m40C  sg13g2_io_fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
  }
  if { ![dict exists $names $corner] } {
    error "views: unknown corner $corner"
  }
  lassign [dict get $names $corner] cell_corner pad_corner sram_corner

  set views [list $platform/sg13g2_stdcell_$cell_corner.lib]
  if { $pads } {
    lappend views $kit/sg13g2_io/lib/$pad_corner.lib
  }
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    set view $platform/${sram}_$sram_corner.lib
    if { ![file exists $view] } {
      set view $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
    lappend views $view
  }
  foreach view $views {
    if { ![file exists $view] } {
      error "views: Liberty view $view not found"
    }
  }
  return $views
}

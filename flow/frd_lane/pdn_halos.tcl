# =============================================================================
# pdn_halos.tcl : planned macro halos back after the grid
# =============================================================================

foreach entry $::planned_halos {
  lassign $entry inst margins
  $inst setHalo {*}$margins 0
}
puts "Planned halos restored on [llength $::planned_halos] macros"

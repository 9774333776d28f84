# =============================================================================
# views.tcl : Liberty and LEF of the routed lane, one corner
# =============================================================================

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views are written one corner a session, not for $corner"
}

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The flow SDC drives every input through a spine repeater. The clock port is
# left undriven here, because write_timing_model would count that repeater
# into every arc of the view, and the top drives the pin through its own tree.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  set ports [lmap port [lindex $args end] {
    expr {[get_full_name $port] eq $::env(LANE_CLOCK_NET) ? [continue] : $port}
  }]
  if { [llength $ports] > 0 } {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

set ::clock_tree_built 1
source $::env(LANE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The view holds the lane's own insertion delay, not a source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

file mkdir $::env(LANE_VIEWS)
write_timing_model -library_name frd_lane_$corner -cell_name frd_lane \
  $::env(LANE_VIEWS)/frd_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/frd_lane.lef

report_clock_latency -digits 3
puts "Views of the routed lane at $corner in $::env(LANE_VIEWS)"

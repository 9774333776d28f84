# ============================================================================
# bad_flat_skew.tcl : negative case of flow/common/flat_timing.tcl
# ============================================================================
# The first cell that lane 1's clock pin drives is given 1 ns more delay,
# so that every register of that lane is clocked 1 ns after those of the
# other lanes and the top. The flat check must report the core skew over
# its limit and fail.

set victim ""
foreach pin [get_pins -of_objects [get_nets u_lane1/clk]] {
  if { [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical] } {
    set victim $pin
    break
  }
}
if { $victim eq "" } {
  error "bad_flat_skew: no cell on u_lane1/clk"
}
set cell [get_cells -of_objects $victim]
set output [get_pins -of_objects $cell -filter "direction == output"]
set_annotated_delay -cell -from $victim -to $output 1.0
puts "bad_flat_skew: 1 ns on [get_full_name $cell]"

# ============================================================================
# bad_flat_skew.tcl : negative case of flow/common/flat_timing.tcl
# ============================================================================
# Every clock buffer inside lane 1 is swapped for the weakest buffer, so
# that the lane's registers are clocked well after those of the other lanes
# and the top. The flat check must report the core skew over its limit and
# fail.

set swapped 0
foreach cell [get_cells -quiet u_lane1/clkbuf_*] {
  replace_cell $cell sg13g2_buf_1
  incr swapped
}
if { $swapped == 0 } {
  error "bad_flat_skew: no clock buffer found in u_lane1"
}
puts "bad_flat_skew: $swapped clock buffers of u_lane1 swapped for sg13g2_buf_1"

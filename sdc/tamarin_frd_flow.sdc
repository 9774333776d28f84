# ============================================================================
# tamarin_frd_flow.sdc : chip constraints for the flow, plan A
# ============================================================================

# ----------------------------------------------------------------------------
# Core clocks
# ----------------------------------------------------------------------------

create_clock -name clk_a -period 7.142 [get_ports clk_a]
create_clock -name clk_b -period 8.928 [get_ports clk_b]

# Plan A holds the OR input from the B gate at 0, so only clk_a reaches the
# core. The timer passes a clock through an integrated gate whatever its
# enable, so the constant sits after the gate, and both gate enables stay
# free to keep their enable-to-gate checks.
set_case_analysis 0 [get_pins u_clkmux.u_or.u_cell/B]

# ----------------------------------------------------------------------------
# TX clocks
# ----------------------------------------------------------------------------

# Both TX clocks are counted from the core clock root at the OR of
# u_clkmux. Synthesis names the divider registers after the nets they drive,
# and the flow may buffer their outputs, so no register or net is named.

# The launch register rises on every second core edge and clocks the TX
# output registers. The clock is created after the test mux that passes it on.
create_generated_clock -name tx_clk_launch \
    -source [get_pins u_clkmux.u_or.u_cell/X] -master_clock clk_a \
    -edges {1 3 5} [get_pins u_test_clocks.u_mux_txl.u_cell/X]

# The tx_clk register toggles one core cycle after each launch edge, which
# puts every tx_clk edge in the middle of its data window. The edge list
# gives the timer that phase, which a plain division by four would not.
create_generated_clock -name tx_clk \
    -source [get_pins u_clkmux.u_or.u_cell/X] -master_clock clk_a \
    -edges {3 7 11} [get_ports tx_clk]

# ----------------------------------------------------------------------------
# RX and SPI clocks
# ----------------------------------------------------------------------------

create_clock -name rx_clk  -period 28.568 [get_ports rx_clk]
create_clock -name spi_sck -period 100.0  [get_ports spi_sck]

# ----------------------------------------------------------------------------
# Uncertainty and variation
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.20 [get_clocks {clk_a clk_b rx_clk tx_clk tx_clk_launch}]
set_clock_uncertainty -setup 0.25 [get_clocks spi_sck]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Before the tree is built, tx_clk carries none of the delay of txclk_q and
# its output pad. This source latency stands in for that delay, less the
# launch side's divider and test mux, so that TX setup repair sees the real
# window. It is removed again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    unset_clock_latency -source [get_clocks tx_clk]
} else {
    set_clock_latency -source 3.5 [get_clocks tx_clk]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# RX interface
# ----------------------------------------------------------------------------

set rx_inputs [get_ports {rx_data[*] rx_frame rx_ramp}]

set_input_delay -clock rx_clk -max 10.284                        $rx_inputs
set_input_delay -clock rx_clk -min  4.0                          $rx_inputs
set_input_delay -clock rx_clk -max 10.284 -clock_fall -add_delay $rx_inputs
set_input_delay -clock rx_clk -min  4.0   -clock_fall -add_delay $rx_inputs

# ----------------------------------------------------------------------------
# TX interface
# ----------------------------------------------------------------------------

set tx_outputs [get_ports {tx_tone[*] tx_frame tx_flux[*]}]

set_output_delay -clock tx_clk -max  4.0                        $tx_outputs
set_output_delay -clock tx_clk -min -4.0                        $tx_outputs
set_output_delay -clock tx_clk -max  4.0 -clock_fall -add_delay $tx_outputs
set_output_delay -clock tx_clk -min -4.0 -clock_fall -add_delay $tx_outputs

# ----------------------------------------------------------------------------
# SPI interface
# ----------------------------------------------------------------------------

set spi_inputs [get_ports {spi_mosi spi_cs_n}]

set_input_delay -clock spi_sck -max 40.0 -clock_fall $spi_inputs
set_input_delay -clock spi_sck -min  0.0 -clock_fall $spi_inputs

# MISO leaves on the falling edge and is sampled on the next rising edge
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# Every crossing is bounded by one plan A core period with the clock
# latencies left out, and has no hold check.
set crossing_bound 7.142

# RX FIFO pointers, entries and status levels
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_a]
set_false_path -hold                                -from [get_clocks rx_clk] -to [get_clocks clk_a]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks rx_clk]
set_false_path -hold                                -from [get_clocks clk_a] -to [get_clocks rx_clk]

# SPI request and acknowledge toggles and their held words
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_a]
set_false_path -hold                                -from [get_clocks spi_sck] -to [get_clocks clk_a]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks spi_sck]
set_false_path -hold                                -from [get_clocks clk_a] -to [get_clocks spi_sck]

# Clock mux enables, each into the other side's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold                                -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold                                -from [get_clocks clk_b] -to [get_clocks clk_a]

# Pad reset, asserted asynchronously
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                                -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode is held only where it selects a clock: the four test clock
# muxes and the lanes' own pin. Held at the port (run s13 of 59c69b3), the
# flow never timed rst_n through the test-mode reset bypasses, and shift
# mode missed its rst_n bound by 0.725 ns at 82 registers behind weak
# placement buffers. Left free at the muxes, it put clk_a onto the RX, SPI
# and clk_b registers at the core period, and repair spent over 1,000
# passes per stage on paths that no sign-off mode has. Shift-mode holds
# are repaired by shift_hold.tcl against the shift constraints.
set_case_analysis 0 [get_pins u_test_clocks.u_mux_*.u_cell/S]
set_case_analysis 0 [get_pins u_lane*/test_mode]

# scan_en stays free. It has no input delay, so its own paths are not timed,
# but the timer then gives its net a slew, and repair buffers it: held at 0
# (run s10 of 4769a92), its 1,540 scan enables saw a 61.8 ns slew and six
# nets up to 21 loads. Free, it also puts the scan paths of each clock
# under the flow's hold repair.

# The lanes read scan_in only while scan_en is 1, which their views cannot
# show. Holding these pins keeps the RX pins that share them out of the
# lanes, as in func_a.
set_case_analysis 0 [get_pins u_lane*/scan_in*]

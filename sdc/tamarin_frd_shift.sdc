# ============================================================================
# tamarin_frd_shift.sdc : chip constraints, scan shift on clk_a
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

create_clock -name clk_a -period 40.0 [get_ports clk_a]

# In test mode the B gate's enable is forced low and its test enable is
# tied off, so its output stays at 0 and clk_a reaches the core through the
# A gate alone. The timer cannot see through the gate's latch to know this.
set_case_analysis 0 [get_pins u_clkmux.u_or.u_cell/B]

# ----------------------------------------------------------------------------
# Uncertainty and variation
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.20 [get_clocks clk_a]
set_clock_uncertainty -hold  0.05 [get_clocks clk_a]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Each test input is held at its port and again at its pad's core-side pin,
# which feeds every scan enable, test mux, clock gate and lane pin. The
# second constant reaches the core even where a pad model does not pass the
# first, and the first marks the port as static.

# Scan flops shift, taking their scan inputs
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins u_io.u_pad_scan_en/p2c]

# Test clock muxes put every register on clk_a, and the reset
# synchronizers pass the pad reset straight through
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins u_io.u_pad_test_mode/p2c]

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {rx_data[*] rx_frame rx_ramp spi_mosi spi_cs_n}]
set scan_outputs [all_outputs]

set_input_delay  -clock clk_a -max 10.0 $scan_inputs
set_input_delay  -clock clk_a -min  0.0 $scan_inputs
set_output_delay -clock clk_a -max 10.0 $scan_outputs
set_output_delay -clock clk_a -min  0.0 $scan_outputs

# The idle clock pins reach only test mux inputs that test_mode turns off.
# They take the same budget so that every input pin is constrained.
set idle_clocks [get_ports {clk_b rx_clk spi_sck}]

set_input_delay -clock clk_a -max 10.0 $idle_clocks
set_input_delay -clock clk_a -min  0.0 $idle_clocks

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Pad reset, which drives every reset pin directly in test mode
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                      -from [get_ports rst_n]

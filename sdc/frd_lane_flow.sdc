# ============================================================================
# frd_lane_flow.sdc : lane constraints for the flow, plan A
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set period 7.142

create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Spine drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# A spine repeater's input and about 200 um of wire
set_load 0.05 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each path through a lane pin is split between the spine and the lane,
# counted from the mean clock arrival at the lane registers. On inputs the
# spine takes 40% and the lane keeps 60%, because the lane fans every sample
# and host input out to its slot schedule and SRAM controls. On outputs the
# spine takes 60% and the lane keeps 40%, because tones and flux words cross
# the spine to the TX registers and the framer. The top's placed timing used
# at most 42% of a plan A period into the lanes and 59% out of them. Minimum
# delays are zero, and the top times hold across the boundary through the
# lane's views.
source /opt/signoff/sdc.tcl

set outside   [at_mean_arrival clk]
set spine_in  [expr {0.4 * $period}]
set spine_out [expr {0.6 * $period}]

# Sample in
set sample_in [get_ports {smp_valid smp_chan[*] smp_data[*] smp_ramp}]
set_input_delay {*}$outside -max $spine_in $sample_in
set_input_delay {*}$outside -min 0.0       $sample_in

# Tone out
set tone_out [get_ports {tone_valid tone_data[*]}]
set_output_delay {*}$outside -max $spine_out $tone_out
set_output_delay {*}$outside -min 0.0        $tone_out

# Flux word read
set flux_in  [get_ports {flux_req flux_chan[*]}]
set flux_out [get_ports {flux_valid flux_data[*]}]
set_input_delay  {*}$outside -max $spine_in  $flux_in
set_input_delay  {*}$outside -min 0.0        $flux_in
set_output_delay {*}$outside -max $spine_out $flux_out
set_output_delay {*}$outside -min 0.0        $flux_out

# Host access
set host_in  [get_ports {host_req host_we host_sel[*] host_addr[*] host_wdata[*]}]
set host_out [get_ports {host_ack host_rdata[*]}]
set_input_delay  {*}$outside -max $spine_in  $host_in
set_input_delay  {*}$outside -min 0.0        $host_in
set_output_delay {*}$outside -max $spine_out $host_out
set_output_delay {*}$outside -min 0.0        $host_out

# Reset, released by the top's synchronizer
set_input_delay {*}$outside -max $spine_in [get_ports rst_n]
set_input_delay {*}$outside -min 0.0       [get_ports rst_n]

# Scan chains
set_input_delay  {*}$outside -max $spine_in  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0        [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $spine_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0        [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# scan_en and test_mode are left free here, so that the scan paths get hold
# repair along with the functional ones. Both change only between test steps
# and are held by case analysis in every sign-off mode, so they keep only a
# bound.
set_max_delay $period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold                        -from [get_ports {scan_en test_mode}]

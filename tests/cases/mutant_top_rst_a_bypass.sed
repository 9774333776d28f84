# rtl/top/frd_reset_sync.sv, top mutant 24: in test mode the reset output
# stays released instead of following the pad rst_n. The draw took it in
# u_rst_a, and the clock mux slice (sim/clkmux_slice_tb.sv) uses the changed
# module for u_rst_a alone.
26s/assign rst_out_n = test_mode ? rst_in_n : released;/assign rst_out_n = test_mode ? 1'b1 : released;/

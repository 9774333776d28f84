# rtl/top/frd_reset_sync.sv: the reset output never asserts outside test
# mode, so after a functional rst_n in plan B the clk_a gate opens two clk_a
# cycles late and the slice's core clock misses edges.
26s/assign rst_out_n = test_mode ? rst_in_n : released;/assign rst_out_n = test_mode ? rst_in_n : 1'b1;/

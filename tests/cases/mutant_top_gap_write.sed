# rtl/top/frd_rx_capture.sv, top mutant 99: b_valid is stuck at 1, so every
# rising rx_clk edge writes a FIFO entry, gap transfers included.
110s/assign b_valid    = a_in_frame | b_start;/assign b_valid    = 1'b1;/

# rtl/top/frd_rx_fifo.sv, top mutant 12: bit 0 of the synchronized write
# pointer is stuck at 0, so every entry written at an even index becomes
# visible only with the next write.
157s/wr_seen\[i\] = \^(wr_gray_sync >> i);/wr_seen[i] = (i == 0) ? 1'b0 : ^(wr_gray_sync >> i);/

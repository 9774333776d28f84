# The armed switch moves the mux as soon as the marker is dealt, without
# waiting for the marker frame's last tone, so tx_clk stretches inside it.
s/assign drained = drain_q & ((dealer_idle & merge_empty) | ctrl_core_reset);/assign drained = drain_q;/

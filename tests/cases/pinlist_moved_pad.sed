# The tx_clk pad is moved from the east edge to the west edge, and the
# rx_ramp pad is taken out of the ring.
s/^\(    - u_io\.u_pad_tx_clk sg13g2_IOPadOut30mA + FIXED ( \)[0-9]*/\1140000/
/^    - u_io\.u_pad_rx_ramp sg13g2_IOPadIn /d

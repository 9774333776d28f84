# The SPI bit counter loses its reset, so it stays unknown and the first
# transaction after rst_n is not received.
/count_q <= '0;/d

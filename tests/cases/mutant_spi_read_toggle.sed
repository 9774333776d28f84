# rtl/top/frd_spi_slave.sv: the read request condition is inverted, so the
# request toggles at every SCK rising edge but the read command's eighth and
# the core samples the register again up to the 15th.
s/if (count_q == 6'd7 && shift_q\[6\]) begin/if (!(count_q == 6'd7 \&\& shift_q[6])) begin/

# tamarin_frd sign-off configuration

include = "signoff/tamarin_frd.common.toml"

# RX status levels. The overflow is the drop toggle's change (from release
# 2.0 on, as in ECO 1), which the crossing of u_rx_cap.drop_toggle covers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_cap.rx_busy*", "u_rx_cap.in_frame*"]
reason = "RX status levels for the plan control and STATUS, each bit used alone"

# ---------------------------------------------------------------------------
# Faults of the status clear's hazards
# ---------------------------------------------------------------------------

# The overflow event taken while the RX path is held in reset: the toggle's
# return to 0 then sets STATUS[3] after overflow, clear and rx_reset
[[fault]]
name  = "reset_toggle_counted"
build = 'sed -i "s/(overflow_event & ~rx_hold_q)/(overflow_event)/" rtl/top/frd_regs.sv'
fails = "bench"

# A clear that leaves the marker count alone
[[fault]]
name  = "markers_kept"
build = 'sed -i "s/markers_q <= {7.d0, marker & ~ctrl_arm};/markers_q <= markers_q;/" rtl/top/frd_plan_ctrl.sv'
fails = "bench"

# The read request toggled at every SCK rising edge but the read command's
# eighth, so the core samples the register again up to the 15th
[[fault]]
name    = "spi_read_every_edge"
build   = 'sed -i -f tests/cases/mutant_spi_read_toggle.sed rtl/top/frd_spi_slave.sv'
command = "make sim-spi-read"
says    = "SPI READ FAIL"

# tamarin_frd: the chip top with its pad ring, spine logic and four lanes

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the top's own logic is 12,000 cells; the ceiling is twice that
cells = 24000

# Static IR drop, top share of the 3% per rail (pads to lane supply pins)
[limits]
ir_drop_pct = 2.0

# Metal1 to Metal5 for signals, TopMetal1 and TopMetal2 for the grid
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# A filled chip
[decks]
density = true

# Crossings and asynchronous inputs are bounded by one core period of plan A
[timing]
max_delay_ns = 7.142

# Slow corner 1.08 V 125 C, hold also at the fast corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ---------------------------------------------------------------------------
# Clocks, plan A
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_a"
modes          = ["func_a"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "core_clk*"
modes          = ["func_a"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]
optional       = true

[[timing.clock]]
name           = "clk_b"
modes          = ["func_a"]
period_ns      = 8.928
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["rx_clk", "tx_clk*"]
modes          = ["func_a"]
period_ns      = 28.568
uncertainty_ns = [0.05, 0.2]

# ---------------------------------------------------------------------------
# Clocks, plan B
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_b"
modes          = ["func_b"]
period_ns      = 8.928
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "core_clk*"
modes          = ["func_b"]
period_ns      = 8.928
uncertainty_ns = [0.05, 0.25]
optional       = true

[[timing.clock]]
name           = "clk_a"
modes          = ["func_b"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["rx_clk", "tx_clk*"]
modes          = ["func_b"]
period_ns      = 35.712
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# SPI clock, both plans
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "spi_sck"
modes          = ["func_a"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "spi_sck"
modes          = ["func_b"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# Scan shift at 25 MHz on CLK_A, mux held
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_a"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "core_clk*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]
optional       = true

# ---------------------------------------------------------------------------
# Uncertainty of any other clock
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["func_a", "shift"]
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "*"
modes          = ["func_b"]
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# RX: data valid 4.0 ns (A) or 5.0 ns (B) either side of each rx_clk edge
# ---------------------------------------------------------------------------

[[timing.port]]
name       = ["rx_data*", "rx_frame", "rx_ramp"]
modes      = ["func_a"]
input_ns   = [4.0, 10.284]
both_edges = true
against    = "pin"

[[timing.port]]
name       = ["rx_data*", "rx_frame", "rx_ramp"]
modes      = ["func_b"]
input_ns   = [5.0, 12.856]
both_edges = true
against    = "pin"

# ---------------------------------------------------------------------------
# TX: data valid 4.0 ns either side of each tx_clk edge, into 10 pF
# ---------------------------------------------------------------------------

[[timing.port]]
name       = ["tx_tone*", "tx_frame", "tx_flux*"]
modes      = ["func_a", "func_b"]
output_ns  = [-4.0, 4.0]
both_edges = true
against    = "pin"
load_ff    = 10000

# ---------------------------------------------------------------------------
# SPI: MOSI within 40 ns of SCK falling, MISO valid within 40 ns of it
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func_a", "func_b"]
input_ns = [0.0, 40.0]
against  = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func_a", "func_b"]
output_ns = [0.0, 10.0]
against   = "pin"
load_ff   = 10000

# ---------------------------------------------------------------------------
# Board driver and load on every pad
# ---------------------------------------------------------------------------

[[timing.port]]
name    = "*"
modes   = ["func_a", "func_b"]
driver  = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 10000

# ---------------------------------------------------------------------------
# Goals of the top bench's sustained workload
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_msps"
min    = 70.0

[[goal]]
figure = "bench_loop_latency_cycles"
max    = 36

# ---------------------------------------------------------------------------
# Outline fixed at RTL freeze: die 2,737 x 2,931 um from 56% lane utilization
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 8022147

# Release 2.0 power revision: chip power (four lanes and the top's own logic
# and pads) in func_a at the typical corner, averaged over the bench's whole
# workload run (a tenth of the rated sample rate on average), with the SRAM
# macros counted in full, at most 57.5 mW (release 1.2: 74.58 mW)
[[goal]]
figure = "power_mw"
max    = 57.5

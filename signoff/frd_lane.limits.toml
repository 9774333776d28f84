# frd_lane: one 128-channel lane, hardened and placed four times

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is 17,000 cells; the ceiling is twice that
cells = 34000

# Static IR drop, lane share of the 3% per rail
[limits]
ir_drop_pct = 1.0

# Metal1 to Metal5 for signals, TopMetal1 for the lane grid
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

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

# Core clock, plan A
[[timing.clock]]
name           = "*"
modes          = ["func_a"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]

# Core clock, plan B
[[timing.clock]]
name           = "*"
modes          = ["func_b"]
period_ns      = 8.928
uncertainty_ns = [0.05, 0.25]

# Scan shift on CLK_A
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline fixed at RTL freeze: 953.28 x 956.34 um at 56% utilization
[[goal]]
figure = "die_area_um2"
max    = 911660

# Release 2.0 power revision: lane power in func_a at the typical corner,
# averaged over the bench's whole workload run (each lane takes a sample every
# 78.8 core cycles on average, a tenth of the rated rate), with the SRAM
# macros counted in full, at most 9.0 mW (release 1.2: 13.12 mW)
[[goal]]
figure = "power_mw"
max    = 9.0

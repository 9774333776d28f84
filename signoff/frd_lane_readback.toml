# frd_lane power over the workload's SPI read-back, with no samples

include = ["signoff/frd_lane.common.toml", "signoff/frd_lane.power_readback.toml"]

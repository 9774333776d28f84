# frd_lane power over the workload's 30 frames at the full sample rate

include = ["signoff/frd_lane.common.toml", "signoff/frd_lane.power_frames.toml"]

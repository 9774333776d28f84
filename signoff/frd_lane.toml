# frd_lane sign-off configuration

include = ["signoff/frd_lane.common.toml", "signoff/frd_lane.power_run.toml"]

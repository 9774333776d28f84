# frd_lane sign-off configuration

include = "signoff/frd_lane.limits.toml"
design  = "designs/frd_lane.json"

[files]
synth = "build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/1_2_yosys.v"
odb   = "build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/6_final.odb"
gds   = "build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func_a"
sdc  = ["sdc/frd_lane_func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["sdc/frd_lane_func_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/frd_lane_shift.sdc"]

# tamarin_frd sign-off configuration

include = "signoff/tamarin_frd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base/1_2_yosys.v"
odb   = "build/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base/6_final.odb"
gds   = "build/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "frd_lane"
lef  = "build/frd_lane/views/frd_lane.lef"
gds  = "build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/6_final.gds"
lib  = { slow = "build/frd_lane/views/frd_lane_slow.lib", typical = "build/frd_lane/views/frd_lane_typ.lib", fast = "build/frd_lane/views/frd_lane_fast.lib" }

[[mode]]
name = "func_a"
sdc  = ["sdc/tamarin_frd_func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["sdc/tamarin_frd_func_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/tamarin_frd_shift.sdc"]

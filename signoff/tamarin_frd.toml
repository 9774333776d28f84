# tamarin_frd sign-off configuration

include = "signoff/tamarin_frd.common.toml"
design  = "design.json"
patience = 4

# The flow's results and the lane's views. A run on another build of the
# same sources names its folders with -D.
[vars]
top_results = "build/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base"
lane_views  = "build/frd_lane/views"
lane_gds    = "build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/6_final.gds"

[files]
synth = "$top_results/1_2_yosys.v"
odb   = "$top_results/6_final.odb"
gds   = "$top_results/6_final.gds"

# RX status of release 1.1, a level each
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_cap.rx_busy*", "u_rx_cap.in_frame*", "u_rx_cap.overflow*"]
reason = "RX status levels for the plan control and STATUS, each bit used alone"

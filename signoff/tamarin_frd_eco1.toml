# tamarin_frd ECO 1 sign-off configuration: host clear of the sticky status

include = "signoff/tamarin_frd.common.toml"
design  = "designs/tamarin_frd_eco1.json"
patience = 4

# The patched copy and the ECO's databases, built by make eco1 beside the
# release's, which stay as make signoff built them
[vars]
top_results  = "build/tamarin_frd/flow/results/ihp-sg13g2/tamarin_frd/base"
eco1_results = "build/eco1/flow/results/ihp-sg13g2/tamarin_frd/base"
lane_views   = "build/frd_lane/views"
lane_gds     = "build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/6_final.gds"

[files]
synth = "build/eco1/synth/results/ihp-sg13g2/tamarin_frd/base/1_2_yosys.v"
odb   = "$eco1_results/6_final.odb"
gds   = "$eco1_results/6_final.gds"

# RX status from ECO 1 on: the overflow is now the drop toggle's change,
# which the crossing of u_rx_cap.drop_toggle covers
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_cap.rx_busy*", "u_rx_cap.in_frame*"]
reason = "RX status levels for the plan control and STATUS, each bit used alone"

# ---------------------------------------------------------------------------
# Frozen: the released chip's final database
# ---------------------------------------------------------------------------

[frozen]
start  = "$top_results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "ECO 1 adds the clearing logic in free sites, sweeps the logic that it replaces and the three registers of the old overflow level, and reroutes only the nets that it touched. The netlist and logic change by design, and the new cells change the base layers and routing layers, so netlist, logic, base_layers and layers are not kept."

# ---------------------------------------------------------------------------
# Faults of the ECO's hazards, planted in the patched copy
# ---------------------------------------------------------------------------

# The overflow event taken while the RX path is held in reset: the toggle's
# return to 0 then sets STATUS[3] after overflow, clear and rx_reset
[[fault]]
name  = "eco1_reset_toggle_counted"
build = 'sed -i "s/(overflow_event & ~rx_hold_q)/(overflow_event)/" build/eco1/tree/rtl/top/frd_regs.sv'
fails = "bench"

# A clear that leaves the marker count alone
[[fault]]
name  = "eco1_markers_kept"
build = 'sed -i "s/markers_q <= {7.d0, marker & ~ctrl_arm};/markers_q <= markers_q;/" build/eco1/tree/rtl/top/frd_plan_ctrl.sv'
fails = "bench"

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
except = [
  "u_plan.u_sync_status.q*0*$_DFF_PN0_", "u_plan.u_sync_status.stage1*0*$_DFF_PN0_", "u_rx_cap.overflow$_DFF_PN0_",
  "_5759_", "_5760_", "_5766_", "_6509_", "_6513_", "_6514_", "_6515_", "_6516_", "_6517_", "_6518_", "_6519_",
  "_6520_", "_6521_", "_6522_", "_6523_", "_6524_", "_6525_", "_6526_", "_6527_", "_6528_", "_6529_", "_6530_",
  "_6531_", "_6532_", "_6533_", "_6534_", "_6535_", "_6790_",
  "hold4597", "hold4628", "hold4643", "hold4672", "hold4676",
]
reason = "ECO 1 adds the clearing logic in free sites, sweeps the logic that it replaces and reroutes only the nets that it touched. The excepted cells are the ones that the ECO removes: the three registers of release 1.1's overflow level (STATUS[3] now follows the drop toggle, whose synchronizer the dealer already has), which also leave the clock tree, and the 33 gates and hold cells of the replaced cones of u_regs.overflow_q, u_regs.overrun_q and u_plan.marker_count, which drive nothing once the patched cones take over. The netlist and logic change by design, and the new cells change the base layers and routing layers, so netlist, logic, base_layers and layers are not kept."

# ---------------------------------------------------------------------------
# Goals of the ECO, from the netlist difference (runs/tamarin_frd_eco1.rst)
# ---------------------------------------------------------------------------

# No start cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# No start cell is resized: repair may size only the new cells
[[goal]]
figure = "cells_resized"
max    = 0

# The 57 gates of the patched cones and one mending cell for each of the
# 10 changed register inputs and the 3 restitched scan links
[[goal]]
figure = "cells_added"
max    = 70

# The 36 cells of the replaced cones and the three removed registers
[[goal]]
figure = "cells_removed"
max    = 36

# Three times the 114 nets whose pins the edit changes, for the nets that
# the router rips up beside them
[[goal]]
figure = "nets_rerouted"
max    = 342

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

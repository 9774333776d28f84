# frd_lane sign-off settings shared by the release and its power windows

include = "signoff/frd_lane.limits.toml"
design  = "designs/frd_lane.json"

[files]
synth = "build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/1_2_yosys.v"
odb   = "build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/6_final.odb"
gds   = "build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/6_final.gds"

# The lane SRAMs run on the kit's behavioural cores inside own models, which
# let the testbench load and read whole arrays without reaching into the design
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

# ---------------------------------------------------------------------------
# Pad views at each corner, for the chip around the lane in its bench
# ---------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func_a"
sdc  = ["sdc/frd_lane_func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["sdc/frd_lane_func_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/frd_lane_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# On inputs the spine takes 40% of the period and the lane keeps 60%, since
# the lane fans samples and host requests out to its schedule and SRAM
# controls. On outputs the spine takes 60% to carry tones and flux words to
# the TX registers and the framer. The top's placed timing used at most 42%
# of a plan A period into the lanes and 59% out of them.

[[timing.port]]
name      = ["smp_*", "flux_req", "flux_chan*", "host_req", "host_we", "host_sel*", "host_addr*", "host_wdata*", "rst_n", "scan_in*"]
input_pct = [0, 40]
against   = "mean"

[[timing.port]]
name       = ["tone_*", "flux_valid", "flux_data*", "host_ack", "host_rdata*", "scan_out*"]
output_pct = [0, 60]
against    = "mean"

# A spine repeater drives every input, and each output sees a repeater's
# input and about 200 um of spine wire
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 50

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "set by the tester between test steps and held by case analysis in every mode"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces the flip-flops with scan flip-flops and stitches the four chains between scan_in and scan_out, which the RTL ties low"

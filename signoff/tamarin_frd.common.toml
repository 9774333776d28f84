# tamarin_frd sign-off settings shared by the release and its power windows

include  = "signoff/tamarin_frd.limits.toml"
design   = "design.json"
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

# The lane SRAMs run on the kit's behavioural cores inside own models, which
# let the testbench load and read whole arrays without reaching into the design
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[macro]]
name = "frd_lane"
lef  = "$lane_views/frd_lane.lef"
gds  = "$lane_gds"
lib  = { slow = "$lane_views/frd_lane_slow.lib", typical = "$lane_views/frd_lane_typ.lib", fast = "$lane_views/frd_lane_fast.lib" }

[[mode]]
name = "func_a"
sdc  = ["sdc/tamarin_frd_func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["sdc/tamarin_frd_func_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/tamarin_frd_shift.sdc"]

# ---------------------------------------------------------------------------
# Pad views at each corner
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

# ---------------------------------------------------------------------------
# Output pads
# ---------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_io.u_pad_tx_*/pad", "u_io.u_pad_spi_miso/pad"]
reason = "the board loads every output pad with 10 pF, above the 30 mA pad's Liberty limit of 2.63 pF at slow but inside its delay tables (2 to 30 pF)"

# ---------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ---------------------------------------------------------------------------

# RX FIFO, rx_clk to core and back
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.wr_*_q[*"]
reason = "Gray write pointer of the RX FIFO, with one bit changing per write. Its top bit equals the binary pointer's, and synthesis keeps one register for the two, either the Gray or the binary one, so the name takes both pointers."

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.rd_*_q[*"]
reason = "Gray read pointer of the RX FIFO, with one bit changing per read. Its top bit equals the binary pointer's, and synthesis keeps one register for the two, either the Gray or the binary one, so the name takes both pointers."

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.rd_live_q*"]
reason = "read side out of reset, a level that holds the writer until both halves run"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_entry*word_q*"]
reason = "FIFO entries, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_plan.rx_open*"]
reason = "RX open level from the core, taken by the writer only at a frame start"

# RX FIFO tail word, rx_clk falling edge to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.tail_toggle_q*"]
reason = "tail word toggle, one change for each frame whose channel 511 falls on a falling rx_clk edge"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.rd_tail_data*"]
reason = "tail word, held from channel 511 of its frame until channel 511 of the next such frame, and dealt only after its toggle has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_cap.drop_toggle*"]
reason = "dropped-frame toggle, one change for each frame the writer drops on a full FIFO"

# SPI, spi_sck to core and back
[[crossing]]
scheme = "synchroniser"
from   = ["u_spi.wr_toggle_q*", "u_spi.rd_toggle_q*"]
reason = "SPI write and read requests, one toggle per transaction"

[[crossing]]
scheme = "qualified"
from   = ["u_spi.reg_addr*", "u_spi.reg_wdata*"]
reason = "SPI address and write data, held from before the request toggles until the next transaction"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spi.ack_toggle_q*"]
reason = "read acknowledge toggle from the core"

[[crossing]]
scheme = "qualified"
from   = ["u_spi.rdata_q*"]
reason = "read data, held in the core and loaded on SCK only after the acknowledge"

# Clock mux enables
[[crossing]]
scheme   = "synchroniser"
from     = ["u_clkmux.u_sync_a.q*", "u_clkmux.u_sync_b.q*"]
gated_by = ["u_plan.active_plan*"]
reason   = "each side's enable into the other side's request. A side asks for its clock only once the other enable has fallen, and the plan select moves only while both enables are steady, so one input of a request changes at a time."

[[crossing]]
scheme   = "synchroniser"
from     = ["u_plan.active_plan*"]
gated_by = ["u_clkmux.u_sync_a.q*", "u_clkmux.u_sync_b.q*"]
reason   = "plan select into the other side's request, which the enables gate as above"

# Resets
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi.*"]
modes  = ["func_a", "func_b"]
reason = "the SPI bit logic and command registers take the pad reset directly, because SCK runs only inside a transaction and could not release a synchronizer. The host starts no transaction until the reset has ended."

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_regs.rx_hold*"]
modes  = ["func_a", "func_b"]
reason = "pad reset and the RX reset bit, asserted asynchronously and released through each domain's synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode hands every reset pin to the pad, which the tester holds inactive while shifting"

# Test inputs
[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "set by the tester between test steps and held by case analysis in every mode"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the top's scan chains, each open while its sending register's clock is low, where a chain passes from one clock tree to another on the same edge"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["rx_data*"]
stage  = "layout"
reason = "the flow replaces the flip-flops with scan flip-flops and stitches the top's chains from rx_data[19:16] to the TX pads"

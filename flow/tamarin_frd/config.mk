# ============================================================================
# config.mk : flow settings of the tamarin_frd chip top
# ============================================================================

export DESIGN_NAME     = tamarin_frd
export DESIGN_NICKNAME = tamarin_frd
export PLATFORM        = ihp-sg13g2

TOP_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW   := $(TOP_ROOT)/flow/tamarin_frd
LANE_VIEWS ?= $(TOP_ROOT)/build/frd_lane/views
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TOP_SDC ?= $(TOP_ROOT)/sdc/tamarin_frd_flow.sdc

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

# The lane is a hardened block, so its RTL is left out and its Liberty view
# stands for it in synthesis.
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(filter-out rtl/lane/%,$(DESIGN_FILES)))
export SDC_FILE      = $(TOP_SDC)

SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS      = $(LANE_VIEWS)/frd_lane.lef \
                              $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/frd_lane_slow.lib \
                              $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/frd_lane_fast.lib \
                              $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(LANE_VIEWS)/frd_lane_typ.lib \
                              $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(LANE_VIEWS)/frd_lane_slow.lib

# Both corners are repaired, and synthesis maps against the slow one.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Without the pads in the list, ABC uses input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Lane array, spine and ring sizes, in um
export TOP_LANE_MARGIN   = 40
export TOP_LANE_CHANNEL  = 30
export TOP_LANE_HALO     = 5
export TOP_SPINE         = 210
export TOP_CORE_RING_GAP = 40

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/die_area.tcl
export FOOTPRINT_TCL        = $(TOP_FLOW)/pad_ring.tcl
export MAKE_TRACKS          = $(TOP_FLOW)/make_tracks.tcl
export FASTROUTE_TCL        = $(TOP_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/lanes.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/spine.tcl
export TAPCELL_TCL          = $(TOP_FLOW)/rows.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/pad_straps.tcl

# Pads drive the ports, so no buffer goes between a pad and its port.
export DONT_BUFFER_PORTS = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spine holds its cells at about a third of its area. At a density of
# 0.60 the cells east of its centre packed into full rows, and global
# routing overflowed across the spine there. At 0.45 the RX FIFO spilled
# into the west margin beside the lanes (164 cells) and its read select
# tree missed setup.
export PLACE_DENSITY         = 0.50

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_chains.tcl

# With spine regions in place, buffering the datapath reset in the first
# timing-driven pass, at 60% overflow, stopped the placer with RSZ-2008, so
# the timing-driven passes wait until the cells have spread.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {40 20}

# The detailed placement optimizer moves region members out of their regions
# (DPL-0008 in the final check), so only the legalizer runs.
export ENABLE_DPO = 0

export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/pad_repeaters.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_report.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk is built by script and the tree builder grows the rest. Timing
# repair waits until the branches are balanced and the SDC is read again
# with propagated clocks.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_tree.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Shift-mode holds are repaired after the tree in a session of their own,
# on the shift constraints, with a margin for routing
export TOP_SHIFT_SDC         = $(TOP_ROOT)/sdc/tamarin_frd_shift.sdc
export TOP_SHIFT_HOLD_MARGIN = 0.30

# ECO rounds on the routed chip (eco.tcl) mend setup and hold to these
# margins. Hold is judged at extracted parasitics, which read rx_data[0]'s
# shift hold 0.06 ns worse than sign-off's in run s10. Setup is repaired at
# the resizer's estimate, which called the dealer's bus gate +0.072 ns in
# run s13 where sign-off found -0.069 ns. This margin serves the shift
# rounds; the func_a round repairs to 0.5 ns (eco.tcl).
export TOP_ECO_SETUP_MARGIN = 0.15
export TOP_ECO_HOLD_MARGIN  = 0.05

# Sign-off extracts with 12% more capacitance at slow than the flow's
# figures, and a long-wire path of the RX FIFO's read select came out
# 0.44 ns worse there, so setup is repaired with a margin to match. The
# lane diodes and antenna repair add load after the last repair, and with
# a capacitance margin of 20% the dealer's sample bus still reached 307 fF
# against 300 fF at sign-off.
export SETUP_SLACK_MARGIN = 0.50
export HOLD_SLACK_MARGIN  = 0.10
export CAP_MARGIN         = 30
export SLEW_MARGIN        = 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_setup.tcl

# Antenna repair after global routing runs in the flow's hook, once the TX
# pin paths are released from the timing repair that precedes it.
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antennas.tcl

# Decap cells break M1.b beside some cells, so only plain fillers are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LANE_GDS ?= $(TOP_ROOT)/build/frd_lane/flow/results/ihp-sg13g2/frd_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)

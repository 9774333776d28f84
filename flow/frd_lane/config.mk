# =============================================================================
# config.mk : frd_lane flow settings
# =============================================================================

export DESIGN_NAME     = frd_lane
export DESIGN_NICKNAME = frd_lane
export PLATFORM        = ihp-sg13g2

LANE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_HOOKS  := $(LANE_ROOT)/flow/frd_lane
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_2P     := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P     := RM_IHPSG13_1P_256x48_c2_bm_bist

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

LANE_SOURCES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_ROOT)/designs/frd_lane.json)

export VERILOG_FILES      ?= $(addprefix $(LANE_ROOT)/,$(LANE_SOURCES))
export SDC_FILE           ?= $(LANE_ROOT)/sdc/frd_lane_flow.sdc
export SYNTH_HDL_FRONTEND  = slang

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef \
                         $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_2P).gds \
                         $(SRAM_DIR)/gds/$(SRAM_1P).gds

export CORNERS        ?= slow fast
export SLOW_LIB_FILES  = $(CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export TYP_LIB_FILES   = $(CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib
export FAST_LIB_FILES  = $(CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                         $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib

# Synthesis maps against the slow corner, where the lane signs off.
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(filter $(SRAM_DIR)/%,$(SLOW_LIB_FILES))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS    += sg13g2_IOPad*

# The flow SDC gives its period through a Tcl variable, which the platform's
# lookup of the ABC clock period cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 7142

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Release 1.2 sized the lane at this utilization and aspect. Its outline,
# core and pins are kept since (release_floorplan.tcl), and the floorplan
# check holds the start of placement to at most 0.5 points above it.
export LANE_UTILIZATION = 56
export LANE_ASPECT      = 1.0

# The first floorplan only starts the flow, and the floorplan hook sets
# release 1.2's outline once the scan flops are in.
export CORE_UTILIZATION = $(LANE_UTILIZATION)

# SRAM band width and density ceiling
export SRAM_BAND_MIN     = 60
export SRAM_BAND_DENSITY = 0.50

# Floorplan hooks
export POST_FLOORPLAN_TCL  = $(LANE_HOOKS)/floorplan.tcl
export MAKE_TRACKS         = $(LANE_HOOKS)/tracks.tcl
export FASTROUTE_TCL       = $(LANE_HOOKS)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(LANE_HOOKS)/macro_place.tcl
export PDN_TCL             = $(LANE_HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(LANE_HOOKS)/pdn_halos.tcl

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Metal1 carries the rails and cell pins, so the global router starts on
# Metal2. TopMetal1 is the lane grid and stays free of signals.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Placement hooks
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(LANE_HOOKS)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_HOOKS)/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL          = $(LANE_HOOKS)/band_cells.tcl
export POST_GLOBAL_PLACE_TCL         = $(LANE_HOOKS)/place_report.tcl
export POST_DETAIL_PLACE_TCL         = $(LANE_HOOKS)/detail_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export LANE_CLOCK_NET = clk
export LANE_SDC       = $(SDC_FILE)

# Leaves take at most 8 sinks, the Liberty fanout limit, within 50 um. The
# trunk is repeated every 200 um by buf_8, which keeps the tree five or six
# levels deep over the lane (nine or ten at 100 um, for 0.3 ns more insertion
# and the same spread). Dummy loads did not change the spread, so none are
# placed.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE     = 200
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF         = sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -balance_levels \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF)

# A clock gate gets a copy for each part of its registers that spans more
# than 300 um (half perimeter), placed in the middle of that part. Gated
# branches are built as deep as the free ones.
export GATE_SPAN_UM   = 300
export GATE_MIN_SINKS = 16

# The tree hook repairs timing itself, once the SDC has been read again with
# the tree built.
export SKIP_CTS_REPAIR_TIMING = 1

# Clock tree hooks
export PRE_CTS_TCL  = $(LANE_HOOKS)/cts_prepare.tcl
export POST_CTS_TCL = $(LANE_HOOKS)/cts_repair.tcl

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Hold is repaired at both corners. The margin covers the difference between
# the flow's parasitics and extraction, and the few ps that flat timing of
# the chip reads worse inside a lane.
export HOLD_SLACK_MARGIN = 0.1

# The stock metrics run report_checks from every input, which need not end
# where an input (test_mode at the arctangent's clock gate) gates the clock
# ahead of the port budgets' reference pin. The hooks write their own reports.
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Routing hooks
export PRE_GLOBAL_ROUTE_TCL  = $(LANE_HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_HOOKS)/grt_repair.tcl

# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

export LANE_ECO_SETUP_MARGIN = 0.05
export LANE_ECO_HOLD_MARGIN  = 0.02

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(LANE_HOOKS)/final_report.tcl

# =============================================================================
# lane.mk : frd_lane flow targets for the top-level Makefile
# =============================================================================

LANE_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_HOME    := $(abspath $(LANE_DIR)/../..)
LANE_BUILD   ?= $(LANE_HOME)/build/frd_lane
LANE_VARIANT ?= base
LANE_CORES   ?= 4

LANE_RESULTS = $(LANE_BUILD)/flow/results/ihp-sg13g2/frd_lane/$(LANE_VARIANT)
LANE_REPORTS = $(LANE_BUILD)/flow/reports/ihp-sg13g2/frd_lane
LANE_VIEWS   = $(LANE_BUILD)/views

# The flow on one variant folder: $(call lane_flow,VARIANT) TARGETS
lane_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(LANE_DIR)/config.mk \
            WORK_HOME=$(LANE_BUILD)/flow \
            FLOW_VARIANT=$(1) \
            NUM_CORES=$(LANE_CORES)

LANE_RUN = $(call lane_flow,$(LANE_VARIANT))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Each stage starts from the database that the stage before it saved, and
# a missing one is built first.
.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-final
lane-synth:
	$(LANE_RUN) do-yosys-canonicalize do-yosys do-1_synth
	@sh $(LANE_DIR)/cell_count.sh $(LANE_REPORTS)/$(LANE_VARIANT)/synth_stat.txt

lane-floorplan: | $(LANE_RESULTS)/1_synth.odb
	$(LANE_RUN) do-floorplan

lane-place: | $(LANE_RESULTS)/2_floorplan.odb
	$(LANE_RUN) do-place

lane-cts: | $(LANE_RESULTS)/3_place.odb
	$(LANE_RUN) do-cts

# Global routing with repair and antenna diodes
lane-grt: | $(LANE_RESULTS)/4_cts.odb
	$(LANE_RUN) do-5_1_grt

# Detailed routing, antenna repair and fill
lane-route: | $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing repair at sign-off's parasitics, in rounds until nothing changes.
# Each round extracts in one session and repairs in the next, and the stage
# starts from the filled route each time, so it can run again. Its result
# becomes 5_route.odb.
LANE_ECO_ODB = $(LANE_RESULTS)/5_4_eco.odb
LANE_ECO_ENV = LANE_ECO_ODB=$(notdir $(LANE_ECO_ODB))

lane-eco: | $(LANE_RESULTS)/5_3_fillcell.odb
	cp $(LANE_RESULTS)/5_3_fillcell.odb $(LANE_ECO_ODB)
	for round in 1 2 3; do \
	    rm -f $(LANE_ECO_ODB).changed; \
	    $(LANE_ECO_ENV) LANE_ECO_STEM=5_4_eco_round$$round $(LANE_RUN) run \
	        RUN_SCRIPT=$(LANE_DIR)/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_parasitics_$$round || exit 1; \
	    $(LANE_ECO_ENV) LANE_ECO_STEM=5_4_eco_round$$round $(LANE_RUN) run \
	        RUN_SCRIPT=$(LANE_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	    test -f $(LANE_ECO_ODB).changed || break; \
	done
	$(LANE_ECO_ENV) LANE_ECO_STEM=5_4_eco_after $(LANE_RUN) run \
	    RUN_SCRIPT=$(LANE_DIR)/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_after
	cp $(LANE_ECO_ODB) $(LANE_RESULTS)/5_route.odb

# Extraction, final reports and the GDS
lane-final: | $(LANE_RESULTS)/5_route.odb
	$(LANE_RUN) do-finish do-gds

$(LANE_RESULTS)/1_synth.odb:
	$(LANE_RUN) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: | $(LANE_RESULTS)/1_synth.odb
	$(LANE_RUN) do-floorplan

$(LANE_RESULTS)/3_place.odb: | $(LANE_RESULTS)/2_floorplan.odb
	$(LANE_RUN) do-place

$(LANE_RESULTS)/4_cts.odb: | $(LANE_RESULTS)/3_place.odb
	$(LANE_RUN) do-cts

$(LANE_RESULTS)/5_1_grt.odb: | $(LANE_RESULTS)/4_cts.odb
	$(LANE_RUN) do-5_1_grt

$(LANE_RESULTS)/5_route.odb: | $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANE_RESULTS)/6_final.odb: | $(LANE_RESULTS)/5_route.odb
	$(LANE_RUN) do-finish do-gds

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------

# SHARE=N synthesizes the lane with that sharing factor in a folder of its
# own (variant shareN), and the value committed in the RTL stays as it is.
.PHONY: lane-count
lane-count:
	@test -n "$(SHARE)" || { echo "usage: make lane-count SHARE=N"; exit 1; }
	$(call lane_flow,share$(SHARE)) VERILOG_TOP_PARAMS="SHARE $(SHARE)" do-yosys-canonicalize do-yosys
	@sh $(LANE_DIR)/cell_count.sh $(LANE_REPORTS)/share$(SHARE)/synth_stat.txt

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

LANE_CHECKED = MIN_ROUTING_LAYER MAX_ROUTING_LAYER LANE_UTILIZATION SRAM_BAND_MIN SRAM_BAND_DENSITY

.PHONY: lane-check
lane-check: | $(LANE_RESULTS)/3_place.odb
	$(LANE_RUN) $(addprefix print-,$(LANE_CHECKED)) > $(LANE_BUILD)/settings.txt
	LANE_RESULTS=$(LANE_RESULTS) LANE_SETTINGS=$(LANE_BUILD)/settings.txt \
	    openroad -no_init -exit $(LANE_DIR)/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Views of the routed lane
# -----------------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
.PHONY: lane-views
lane-views: | $(LANE_RESULTS)/6_final.odb
	mkdir -p $(LANE_VIEWS)
	for corner in slow typ fast; do \
	    LANE_VIEWS=$(LANE_VIEWS) $(LANE_RUN) run RUN_SCRIPT=$(LANE_DIR)/views.tcl \
	        RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner || exit 1; \
	done
	cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/frd_lane.v

# Views of the placed lane, for a top placed before the lane is routed (CI)
.PHONY: lane-views-placed
lane-views-placed: | $(LANE_RESULTS)/3_place.odb
	mkdir -p $(LANE_BUILD)/views_placed
	for corner in slow typ fast; do \
	    $(LANE_RUN) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner || exit 1; \
	    cp $(LANE_RESULTS)/frd_lane_$$corner.lib $(LANE_BUILD)/views_placed/frd_lane_$$corner.lib || exit 1; \
	done
	cp $(LANE_RESULTS)/frd_lane.lef $(LANE_BUILD)/views_placed/frd_lane.lef

# ============================================================================
# top.mk : chip top flow from synthesis to placement
# ============================================================================

TOP_REPO    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    ?= $(TOP_REPO)/build/tamarin_frd/flow
TOP_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/tamarin_frd/base
TOP_LOGS     = $(TOP_WORK)/logs/ihp-sg13g2/tamarin_frd/base

# One flow run at a time, on four cores
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(TOP_REPO)/flow/tamarin_frd/config.mk \
             WORK_HOME=$(TOP_WORK) NUM_CORES=4

.PHONY: top-synth top-floorplan top-place top-floorplan-check

top-synth:
	$(TOP_ORFS) synth

# Each later stage starts again from the database that the stage before it
# saved, without checking whether that one is out of date.
top-floorplan:
	@test -f $(TOP_RESULTS)/1_synth.odb || { echo "top-floorplan: run top-synth first"; exit 1; }
	$(TOP_ORFS) do-floorplan

top-place:
	@test -f $(TOP_RESULTS)/2_floorplan.odb || { echo "top-place: run top-floorplan first"; exit 1; }
	$(TOP_ORFS) do-place

top-floorplan-check:
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "top-floorplan-check: run top-place first"; exit 1; }
	cd $(TOP_REPO) && TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -no_splash \
	  -exit -log $(TOP_LOGS)/floorplan_check.log flow/tamarin_frd/check_floorplan.tcl

# ============================================================================
# top.mk : chip top flow from synthesis to GDS
# ============================================================================

TOP_REPO    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    ?= $(TOP_REPO)/build/tamarin_frd/flow
TOP_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/tamarin_frd/base
TOP_LOGS     = $(TOP_WORK)/logs/ihp-sg13g2/tamarin_frd/base
TOP_REPORTS  = $(TOP_WORK)/reports/ihp-sg13g2/tamarin_frd/base

# One flow run at a time, on four cores
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(TOP_REPO)/flow/tamarin_frd/config.mk \
             WORK_HOME=$(TOP_WORK) NUM_CORES=4

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-eco-negative top-finish top-gds \
        top-clock-report top-floorplan-check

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

top-cts:
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "top-cts: run top-place first"; exit 1; }
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/tamarin_frd/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

top-route:
	@test -f $(TOP_RESULTS)/4_cts.odb || { echo "top-route: run top-cts first"; exit 1; }
	$(TOP_ORFS) do-route

# ECO rounds on the routed chip at extracted parasitics, one sign-off mode
# each (eco.tcl), taking turns, so that each round checks the one before it.
# A round with nothing to mend leaves the database as it was, and the route
# stage's own database is never changed. After every round its database is
# extracted again and its hold read in every mode at the fast corner, and
# the stage stops on a negative hold. The extraction after round N is the
# one that round N + 1 starts from.
TOP_ECO_ODB    = $(TOP_RESULTS)/5_4_eco.odb
TOP_ECO_RUN    = TOP_ECO_ODB=$(notdir $(TOP_ECO_ODB)) $(TOP_ORFS) run
TOP_ECO_CHECKS = func_a func_b shift

# $(call top_eco_extract,STEM,LOG)
top_eco_extract = $(TOP_ECO_RUN) RUN_SCRIPT=$(TOP_REPO)/flow/tamarin_frd/eco_parasitics.tcl \
                      RUN_LOG_NAME_STEM=5_4_eco_parasitics_$(2) TOP_ECO_STEM=$(1)

# $(call top_eco_hold,STEM,ROUND)
top_eco_hold = for check in $(TOP_ECO_CHECKS); do \
                   $(TOP_ECO_RUN) RUN_SCRIPT=$(TOP_REPO)/flow/tamarin_frd/eco.tcl \
                       RUN_LOG_NAME_STEM=5_4_eco_hold_$(2)_$$check TOP_ECO_STEM=$(1) TOP_ECO_MODE=$$check \
                       CORNERS=fast TOP_ECO_SDC=$(TOP_REPO)/sdc/tamarin_frd_$$check.sdc \
                       TOP_ECO_CHECK="round $(2)" || exit 1; \
               done

top-eco:
	@test -f $(TOP_RESULTS)/5_3_fillcell.odb || { echo "top-eco: run top-route first"; exit 1; }
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_ECO_ODB)
	round=0; for mode in shift func_a shift func_a shift; do \
	    round=$$((round + 1)); \
	    corners=$$([ $$mode = shift ] && echo "slow fast" || echo slow); \
	    $(call top_eco_extract,5_4_eco_round$$round,$$round) || exit 1; \
	    if [ $$round -gt 1 ]; then $(call top_eco_hold,5_4_eco_round$$round,$$((round - 1))); fi; \
	    $(TOP_ECO_RUN) RUN_SCRIPT=$(TOP_REPO)/flow/tamarin_frd/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	        TOP_ECO_STEM=5_4_eco_round$$round TOP_ECO_MODE=$$mode CORNERS="$$corners" \
	        TOP_ECO_SDC=$(TOP_REPO)/sdc/tamarin_frd_$$mode.sdc || exit 1; \
	done; \
	$(call top_eco_extract,5_4_eco_after,after) || exit 1; \
	$(call top_eco_hold,5_4_eco_after,$$round)
	cp $(TOP_ECO_ODB) $(TOP_RESULTS)/5_route.odb

# The ECO stage's checks are seen to fail: the hold check on func_a with
# its hold uncertainty raised to 2 ns, on the last round's database, and
# the lane credit on a lane view without its clock insertion
TOP_ECO_BAD = $(abspath $(NEGATIVE))/top_eco

top-eco-negative:
	@test -f $(TOP_RESULTS)/5_4_eco_after_fast.spef || { echo "top-eco-negative: run top-eco first"; exit 1; }
	mkdir -p $(TOP_ECO_BAD)
	sed -f $(TOP_REPO)/tests/cases/eco_hold_uncertainty.sed $(TOP_REPO)/sdc/tamarin_frd_func_a.sdc \
	    > $(TOP_ECO_BAD)/func_a.sdc
	$(EXPECT) $(TOP_ECO_BAD)/hold.log "ECO hold check: func_a hold at fast is -" \
	    env $(TOP_ECO_RUN) RUN_SCRIPT=$(TOP_REPO)/flow/tamarin_frd/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_negative \
	        TOP_ECO_STEM=5_4_eco_after TOP_ECO_MODE=func_a CORNERS=fast TOP_ECO_SDC=$(TOP_ECO_BAD)/func_a.sdc \
	        TOP_ECO_CHECK="negative case"
	sed -f $(TOP_REPO)/tests/cases/eco_credit_no_insertion.sed $(LANE_VIEWS)/frd_lane_slow.lib \
	    > $(TOP_ECO_BAD)/frd_lane_slow.lib
	$(EXPECT) $(TOP_ECO_BAD)/credit.log "clk has no max_clock_tree_path arc" \
	    tclsh $(TOP_REPO)/flow/common/lane_credit.tcl $(TOP_ECO_BAD)/frd_lane_slow.lib

top-finish:
	@test -f $(TOP_RESULTS)/5_route.odb || { echo "top-finish: run top-route first"; exit 1; }
	$(TOP_ORFS) do-finish

# The kit's seal ring and metal fill, then the flow's own Activ and GatPoly
# fill, are added to the merged GDS. The kit's Activ fill takes too long on
# this die, so it is left out. The seal ring script lays its width along y
# and its height along x, so the die's height is passed as its width.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_RUN     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts

top-gds:
	@test -f $(TOP_RESULTS)/6_final.def || { echo "top-gds: run top-finish first"; exit 1; }
	$(TOP_ORFS) do-gds
	die=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit, $$8 / unit }' \
	      $(TOP_RESULTS)/6_final.def) && \
	$(KIT_RUN)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	    -rd input=$(TOP_RESULTS)/6_1_merged.gds -rd output=$(TOP_RESULTS)/6_2_sealed.gds \
	    > $(TOP_LOGS)/6_2_seal.log 2>&1
	$(KIT_RUN)/filler.py -rd output_file=$(TOP_RESULTS)/6_3_metal_fill.gds -rd no_activ \
	    $(TOP_RESULTS)/6_2_sealed.gds > $(TOP_LOGS)/6_3_metal_fill.log 2>&1
	klayout -zz -r $(TOP_REPO)/flow/tamarin_frd/gds_fill.py -rd input=$(TOP_RESULTS)/6_3_metal_fill.gds \
	    -rd output=$(TOP_RESULTS)/6_final.gds 2>&1 | tee $(TOP_LOGS)/6_4_fill.log

# Core insertion and skew, lanes included, and the TX window, one corner
# per session. Every mode and corner is reported before the target fails.
# Sign-off's parasitics of each corner, as sign-off and flat timing read them
top-clock-report:
	@test -f $(TOP_SO)/parasitics/slow_1p08V_125C.spef || { echo "top-clock-report: run signoff-top first"; exit 1; }
	set -o pipefail; status=0; \
	for mode in func_a func_b; do for corner in slow fast; do \
	    spef=$(TOP_SO)/parasitics/$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	    (cd $(TOP_REPO) && MODE=$$mode CORNER=$$corner ODB=$(TOP_RESULTS)/6_final.odb SPEF=$$spef \
	    LANE_VIEWS=$(LANE_VIEWS) openroad -no_init -exit flow/tamarin_frd/clock_report.tcl) | grep -E "^func_" || status=1; \
	done; done > $(TOP_REPORTS)/clock_report.txt; \
	cat $(TOP_REPORTS)/clock_report.txt; exit $$status

top-floorplan-check:
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "top-floorplan-check: run top-place first"; exit 1; }
	cd $(TOP_REPO) && TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -no_splash \
	  -exit -log $(TOP_LOGS)/floorplan_check.log flow/tamarin_frd/check_floorplan.tcl

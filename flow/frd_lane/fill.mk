# =============================================================================
# fill.mk : metal fill of the lane's GDS
# =============================================================================

# Metal1 to Metal5 fill goes into the lane's own GDS, which the top merges
# and sign-off reads as 6_final.gds. It starts from the flow's merged stream
# each time, so the stage can run again. TopMetal1 is left to the top's
# fill, which covers the lanes. The 5 um inset keeps fill clear of the top's
# wires on the pins and beside the routing blockage, which stops 3.15 um
# short of the edge opposite the pins. The target lives outside lane.mk,
# whose content stamps the lane's floorplan stage.
LANE_LOGS       = $(LANE_BUILD)/flow/logs/ihp-sg13g2/frd_lane/$(LANE_VARIANT)
LANE_FILL_INSET = 5

.PHONY: lane-fill
lane-fill:
	@test -f $(LANE_RESULTS)/6_1_merged.gds || { echo "lane-fill: run lane-final first"; exit 1; }
	set -o pipefail; klayout -zz -r $(LANE_HOME)/flow/tamarin_frd/gds_fill.py \
	    -rd input=$(LANE_RESULTS)/6_1_merged.gds -rd output=$(LANE_RESULTS)/6_final.gds \
	    -rd fill=metal -rd inset=$(LANE_FILL_INSET) 2>&1 | tee $(LANE_LOGS)/6_2_fill.log

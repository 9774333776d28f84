# ============================================================================
# held_start.mk : held-reset bench runs on the chip netlists
# ============================================================================

HELD_OUT      ?= $(SIM_OUT)/held
HELD_NEGATIVE ?= $(NEGATIVE)/held_start
HELD_DAMAGE   := tests/cases/held_start_frame_gate.sed

.PHONY: sim-held-netlist sim-held-netlist-negative

# Every bench run from three random starts whose reset synchronizer flops
# start asserted, on the netlists of SIM_TOP_ODB and SIM_LANE_ODB
sim-held-netlist: top
	LANE_ODB=$(SIM_LANE_ODB) TOP_ODB=$(SIM_TOP_ODB) sim/held_start.sh $(HELD_OUT)

# With the lane frame gate enabled by its registered term alone, u_ramp.rho
# keeps its start value when the reset never falls, so the workload must
# fail from held1 on the tones of the first frame.
sim-held-netlist-negative: top
	rm -rf $(HELD_NEGATIVE) && mkdir -p $(HELD_NEGATIVE)
	. sim/common.sh && write_netlist $(SIM_LANE_ODB) $(HELD_NEGATIVE)/frd_lane_good.v $(HELD_NEGATIVE)/netlist_lane.log
	sed -f $(HELD_DAMAGE) $(HELD_NEGATIVE)/frd_lane_good.v > $(HELD_NEGATIVE)/frd_lane.v
	! cmp -s $(HELD_NEGATIVE)/frd_lane_good.v $(HELD_NEGATIVE)/frd_lane.v
	$(EXPECT) $(HELD_NEGATIVE)/held_start.log "bench test=workload from held1: bench failed" \
	    env RUNS=workload STARTS=held1 TOP_ODB=$(SIM_TOP_ODB) LANE_NETLIST=$(HELD_NEGATIVE)/frd_lane.v \
	    sim/held_start.sh $(HELD_NEGATIVE)/out
	grep -q "of case frame 0: tone" $(HELD_NEGATIVE)/out/runs/held1/test=workload.log

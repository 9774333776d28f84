# ============================================================================
# survivors.mk : mutant survivors against the unchanged RTL
# ============================================================================

SURVIVORS_OUT      ?= $(BUILD)/survivors
SURVIVORS_NEGATIVE ?= $(BUILD)/negative/survivors
SURVIVORS_FRAME    ?= $(SURVIVORS_OUT)/frame_reset

.PHONY: survivors survivors-frame-reset survivors-negative

# Survivors that no legal input shows at the pins: the lane's outputs in
# every cycle, the core clock of the clock mux slice, and the chip's pins in
# every bench run stay as in the unchanged RTL. Top mutants 14 and 97 act
# only behind a lane clock gate that is closed in every cycle in which they
# would change a register. Lane mutant 108 loads the ramp flag without a
# sample only in reset, and no slot reads it before the next sample loads
# it again. Lane mutant 6 clocks low on the falling edge, and in zero-delay
# simulation it takes the same product there as at the next rising edge,
# half a cycle before any pass reads it.
survivors: survivors-frame-reset
	sim/survivors.sh lane $(SURVIVORS_OUT)/lane_tone_read tests/cases/mutant_lane_tone_read.sed
	sim/survivors.sh lane $(SURVIVORS_OUT)/lane_ramp_load_stuck tests/cases/mutant_lane_ramp_load_stuck.sed
	sim/survivors.sh lane $(SURVIVORS_OUT)/top_tone_read_reset tests/cases/mutant_top_tone_read_reset.sed
	sim/survivors.sh lane $(SURVIVORS_OUT)/top_sum_hold tests/cases/mutant_top_sum_hold.sed
	sim/survivors.sh lane $(SURVIVORS_OUT)/top_frame_advance tests/cases/mutant_top_frame_advance.sed
	sim/survivors.sh lane $(SURVIVORS_OUT)/lane_ramp_flag_load tests/cases/mutant_lane_ramp_flag_load.sed
	sim/survivors.sh lane $(SURVIVORS_OUT)/lane_low_clock tests/cases/mutant_lane_low_clock.sed
	sim/survivors.sh slice $(SURVIVORS_OUT)/top_rst_a_bypass tests/cases/mutant_top_rst_a_bypass.sed
	sim/survivors.sh bench $(SURVIVORS_OUT)/top_sync_live tests/cases/mutant_top_sync_live.sed

# Top mutant 111 closes the lane frame gate in reset. The gate-open check
# must fail on it from a held reset start, as it does on the gate without
# its reset term (gate-check-reset-negative).
survivors-frame-reset:
	rm -rf $(SURVIVORS_FRAME) && mkdir -p $(SURVIVORS_FRAME)/root
	cp -r design.json rtl $(SURVIVORS_FRAME)/root/
	sed -i -f tests/cases/mutant_top_frame_reset.sed $(SURVIVORS_FRAME)/root/rtl/lane/frd_ramp_phase.sv
	! cmp -s rtl/lane/frd_ramp_phase.sv $(SURVIVORS_FRAME)/root/rtl/lane/frd_ramp_phase.sv
	$(EXPECT) $(SURVIVORS_FRAME)/gate_check.log "GATE CHECK FAIL: u_lane3.u_ramp.u_gate_frame: closed on" \
	    env RUNS=workload STARTS=held1 sim/gate_check.sh $(SURVIVORS_FRAME)/out $(SURVIVORS_FRAME)/root
	grep -q "bench test=workload from held1: bench failed" $(SURVIVORS_FRAME)/gate_check.log

# The bench's port collision and RTL latency checks each fail on the mutant
# that they answer, the status clear run fails on top mutant 99, the lane
# miter shows the host access that lane mutant 93 lets into a channel's
# arrival cycle, and the slice shows a clk_a reset that never asserts
survivors-negative:
	mkdir -p $(SURVIVORS_NEGATIVE)
	$(EXPECT) $(SURVIVORS_NEGATIVE)/track_read.log "reads and writes word" \
	    sim/survivors.sh bench $(SURVIVORS_NEGATIVE)/track_read tests/cases/mutant_lane_track_read.sed "+test=workload"
	$(EXPECT) $(SURVIVORS_NEGATIVE)/fifo_seen.log "above the RTL's 30" \
	    sim/survivors.sh bench $(SURVIVORS_NEGATIVE)/fifo_seen tests/cases/mutant_top_fifo_seen.sed "+test=workload"
	$(EXPECT) $(SURVIVORS_NEGATIVE)/gap_write.log "overflow that reached the core before the clear was not cleared" \
	    sim/survivors.sh bench $(SURVIVORS_NEGATIVE)/gap_write tests/cases/mutant_top_gap_write.sed "+test=clear_status"
	$(EXPECT) $(SURVIVORS_NEGATIVE)/chan_busy.log "^differences: [1-9]" \
	    sim/survivors.sh lane $(SURVIVORS_NEGATIVE)/chan_busy tests/cases/mutant_lane_chan_busy.sed
	$(EXPECT) $(SURVIVORS_NEGATIVE)/slice.log "^differences: [1-9]" \
	    sim/survivors.sh slice $(SURVIVORS_NEGATIVE)/slice tests/cases/clkmux_slice_no_reset.sed

# ============================================================================
# survivors.mk : mutant survivors against the unchanged RTL
# ============================================================================

SURVIVORS_OUT      ?= $(BUILD)/survivors
SURVIVORS_NEGATIVE ?= $(BUILD)/negative/survivors

.PHONY: survivors survivors-negative

# Survivors that no legal input shows at the pins: the lane's outputs in
# every cycle, the core clock of the clock mux slice, and the chip's pins in
# every bench run stay as in the unchanged RTL. Top mutant 99 changes the
# pins only where the interface leaves the timing free, and the bench's
# checks still pass.
survivors:
	sim/survivors.sh lane $(SURVIVORS_OUT)/lane_tone_read tests/cases/mutant_lane_tone_read.sed
	sim/survivors.sh lane $(SURVIVORS_OUT)/lane_ramp_load_inverted tests/cases/mutant_lane_ramp_load_inverted.sed
	sim/survivors.sh lane $(SURVIVORS_OUT)/lane_ramp_load_stuck tests/cases/mutant_lane_ramp_load_stuck.sed
	sim/survivors.sh lane $(SURVIVORS_OUT)/top_tone_read_reset tests/cases/mutant_top_tone_read_reset.sed
	sim/survivors.sh slice $(SURVIVORS_OUT)/top_rst_a_bypass tests/cases/mutant_top_rst_a_bypass.sed
	sim/survivors.sh bench $(SURVIVORS_OUT)/top_sync_live tests/cases/mutant_top_sync_live.sed
	PINS=free sim/survivors.sh bench $(SURVIVORS_OUT)/top_gap_write tests/cases/mutant_top_gap_write.sed

# The bench's port collision and RTL latency checks each fail on the mutant
# that they answer, the lane miter shows the host access that lane mutant 93
# lets into a channel's arrival cycle, and the slice shows a clk_a reset that
# never asserts
survivors-negative:
	mkdir -p $(SURVIVORS_NEGATIVE)
	$(EXPECT) $(SURVIVORS_NEGATIVE)/track_read.log "reads and writes word" \
	    sim/survivors.sh bench $(SURVIVORS_NEGATIVE)/track_read tests/cases/mutant_lane_track_read.sed "+test=workload"
	$(EXPECT) $(SURVIVORS_NEGATIVE)/fifo_seen.log "above the RTL's 30" \
	    sim/survivors.sh bench $(SURVIVORS_NEGATIVE)/fifo_seen tests/cases/mutant_top_fifo_seen.sed "+test=workload"
	$(EXPECT) $(SURVIVORS_NEGATIVE)/chan_busy.log "^differences: [1-9]" \
	    sim/survivors.sh lane $(SURVIVORS_NEGATIVE)/chan_busy tests/cases/mutant_lane_chan_busy.sed
	$(EXPECT) $(SURVIVORS_NEGATIVE)/slice.log "^differences: [1-9]" \
	    sim/survivors.sh slice $(SURVIVORS_NEGATIVE)/slice tests/cases/clkmux_slice_no_reset.sed

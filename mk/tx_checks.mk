# ============================================================================
# tx_checks.mk : TX output register inputs and frames at the pins
# ============================================================================

TX_STABLE_OUT      ?= $(BUILD)/sim/tx_stable
TX_STABLE_NEGATIVE ?= $(BUILD)/sim/tx_stable_negative
TX_FRAMES_OUT      ?= $(BUILD)/sim/tx_frames
TX_FRAMES_NEGATIVE ?= $(BUILD)/sim/tx_frames_negative
TX_DAMAGE          := tests/cases/tx_hold_removed.sed

.PHONY: sim-tx-stable sim-tx-stable-negative sim-tx-frames sim-tx-frames-negative

ci: sim-tx-stable sim-tx-stable-negative sim-tx-frames sim-tx-frames-negative

# $(call tx_damaged,FOLDER)
tx_damaged = rm -rf $(1) && mkdir -p $(1)/root \
             && cp -r design.json rtl $(1)/root/ \
             && sed -i -f $(TX_DAMAGE) $(1)/root/rtl/top/tamarin_frd.sv \
             && ! cmp -s rtl/top/tamarin_frd.sv $(1)/root/rtl/top/tamarin_frd.sv

# Top bench in Verilator with the launch edge check bound in
sim-tx-stable:
	sim/tx_stable.sh $(TX_STABLE_OUT)

sim-tx-stable-negative:
	$(call tx_damaged,$(TX_STABLE_NEGATIVE))
	tests/expect_fail.sh $(TX_STABLE_NEGATIVE)/tx_stable.log \
	    "frd_tx_stable: u_tx_out inputs changed on a launch edge" \
	    sim/tx_stable.sh $(TX_STABLE_NEGATIVE)/out $(TX_STABLE_NEGATIVE)/root

# Frames counted at the TX pins in Icarus, whose order of events differs
sim-tx-frames:
	sim/tx_frames.sh $(TX_FRAMES_OUT)

sim-tx-frames-negative:
	$(call tx_damaged,$(TX_FRAMES_NEGATIVE))
	tests/expect_fail.sh $(TX_FRAMES_NEGATIVE)/tx_frames.log "tx_frame pulses for" \
	    sim/tx_frames.sh $(TX_FRAMES_NEGATIVE)/out $(TX_FRAMES_NEGATIVE)/root

# ============================================================================
# lane_gain.mk : lane GAIN write against a sample in flight
# ============================================================================

LANE_GAIN_OUT      ?= $(BUILD)/sim/lane_gain
LANE_GAIN_NEGATIVE ?= $(BUILD)/sim/lane_gain_negative
LANE_GAIN_DAMAGE   := tests/cases/lane_gain_kh_twice.sed

.PHONY: sim-lane-gain sim-lane-gain-negative

ci: sim-lane-gain sim-lane-gain-negative

# SHARE 4 and 5 multiply with the 16-bit digit, SHARE 8 is the chip's own
sim-lane-gain:
	status=0; \
	for share in 4 5 8; do \
	    sim/lane_gain.sh $(LANE_GAIN_OUT)/share$$share $$share || status=1; \
	done; \
	exit $$status

# With kh loaded at two steps of the 16-bit digit path, a GAIN write that
# lands between them splits a1 and b1
sim-lane-gain-negative:
	rm -rf $(LANE_GAIN_NEGATIVE) && mkdir -p $(LANE_GAIN_NEGATIVE)/root
	cp -r designs rtl $(LANE_GAIN_NEGATIVE)/root/
	sed -i -f $(LANE_GAIN_DAMAGE) $(LANE_GAIN_NEGATIVE)/root/rtl/lane/frd_projection.sv
	! cmp -s rtl/lane/frd_projection.sv $(LANE_GAIN_NEGATIVE)/root/rtl/lane/frd_projection.sv
	for share in 4 5; do \
	    tests/expect_fail.sh $(LANE_GAIN_NEGATIVE)/share$$share.log \
	        "FAIL SHARE $$share: host_req in s + [0-9]*, host_ack in s + [0-9]*: word [0-9a-f]*, expected" \
	        sim/lane_gain.sh $(LANE_GAIN_NEGATIVE)/share$$share $$share $(LANE_GAIN_NEGATIVE)/root || exit 1; \
	done

# ============================================================================
# gate_check.mk : release 1.2 load counts and gate-open check
# ============================================================================

GATE_CHECK_OUT       ?= $(BUILD)/sim/gate_check
GATE_CHECK_NEGATIVE  ?= $(BUILD)/negative/gate_check
GATE_RESET_NEGATIVE  ?= $(BUILD)/negative/gate_reset
GATE_ROTATE_NEGATIVE ?= $(BUILD)/negative/gate_rotate
GATE_CHECK_DAMAGE    := tests/cases/gate_check_host_term.sed
GATE_RESET_DAMAGE    := tests/cases/gate_check_ramp_reset.sed
GATE_ROTATE_DAMAGE   := tests/cases/gate_check_rotate_term.sed

.PHONY: gate-check gate-check-negative gate-check-reset-negative gate-check-rotate-negative gate-check-random

ci: gate-check gate-check-negative gate-check-reset-negative gate-check-rotate-negative

# Every bench run from all-zeros, all-ones and three random starts whose
# reset synchronizers start asserted, with the load table taken from the
# workload's all-zeros run
gate-check:
	sim/gate_check.sh $(GATE_CHECK_OUT)

# The check must fail on an RTL copy whose lane host gate has lost its read
# data term. Two runs are enough: host_race reads every lane's SRAMs.
gate-check-negative:
	rm -rf $(GATE_CHECK_NEGATIVE) && mkdir -p $(GATE_CHECK_NEGATIVE)/root
	cp -r design.json rtl $(GATE_CHECK_NEGATIVE)/root/
	sed -i -f $(GATE_CHECK_DAMAGE) $(GATE_CHECK_NEGATIVE)/root/rtl/lane/frd_slot_sched.sv
	! cmp -s rtl/lane/frd_slot_sched.sv $(GATE_CHECK_NEGATIVE)/root/rtl/lane/frd_slot_sched.sv
	tests/expect_fail.sh $(GATE_CHECK_NEGATIVE)/gate_check.log \
	    "GATE CHECK FAIL: u_lane0.u_sched.u_gate_host: closed on" \
	    env RUNS=workload,host_race STARTS=zeros sim/gate_check.sh $(GATE_CHECK_NEGATIVE)/out $(GATE_CHECK_NEGATIVE)/root

# With the lane frame gate closed in reset, u_ramp.rho keeps its start value
# when the reset never falls. The workload must then fail from held1, whose
# tones of the first frame differ, beside the gate check itself.
gate-check-reset-negative:
	rm -rf $(GATE_RESET_NEGATIVE) && mkdir -p $(GATE_RESET_NEGATIVE)/root
	cp -r design.json rtl $(GATE_RESET_NEGATIVE)/root/
	sed -i -f $(GATE_RESET_DAMAGE) $(GATE_RESET_NEGATIVE)/root/rtl/lane/frd_ramp_phase.sv
	! cmp -s rtl/lane/frd_ramp_phase.sv $(GATE_RESET_NEGATIVE)/root/rtl/lane/frd_ramp_phase.sv
	tests/expect_fail.sh $(GATE_RESET_NEGATIVE)/gate_check.log \
	    "bench test=workload from held1: bench failed" \
	    env RUNS=workload STARTS=held1 sim/gate_check.sh $(GATE_RESET_NEGATIVE)/out $(GATE_RESET_NEGATIVE)/root
	grep -q "GATE CHECK FAIL: u_lane0.u_ramp.u_gate_frame: closed on" $(GATE_RESET_NEGATIVE)/gate_check.log

# With the x/y gate of the rotation CORDIC closed on front_step[3], where
# iteration 7 writes x and y, the check must name that gate. The workload
# alone loads x and y on every sample.
gate-check-rotate-negative:
	rm -rf $(GATE_ROTATE_NEGATIVE) && mkdir -p $(GATE_ROTATE_NEGATIVE)/root
	cp -r design.json rtl $(GATE_ROTATE_NEGATIVE)/root/
	sed -i -f $(GATE_ROTATE_DAMAGE) $(GATE_ROTATE_NEGATIVE)/root/rtl/lane/frd_cordic_rotate.sv
	! cmp -s rtl/lane/frd_cordic_rotate.sv $(GATE_ROTATE_NEGATIVE)/root/rtl/lane/frd_cordic_rotate.sv
	tests/expect_fail.sh $(GATE_ROTATE_NEGATIVE)/gate_check.log \
	    "GATE CHECK FAIL: u_lane0.u_tone.u_rotate.u_gate_back: closed on" \
	    env RUNS=workload STARTS=zeros sim/gate_check.sh $(GATE_ROTATE_NEGATIVE)/out $(GATE_ROTATE_NEGATIVE)/root

# Random starts of the same runs, outside CI
gate-check-random:
	STARTS="seed1 seed17 seed19 seed28" sim/gate_check.sh $(GATE_CHECK_OUT)_random

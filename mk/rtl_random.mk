# ============================================================================
# rtl_random.mk : RTL bench runs from random register starts
# ============================================================================

RTL_RANDOM_OUT      ?= $(BUILD)/sim/rtl_random
RTL_RANDOM_NEGATIVE ?= $(BUILD)/negative/rtl_random

.PHONY: rtl-random rtl-random-negative

ci: rtl-random

rtl-random:
	sim/random_start.sh $(RTL_RANDOM_OUT)

# The runs fail on an RTL copy whose merge checks also judge cycles in reset.
# Seed 1 starts two lanes with their tone strobes set.
rtl-random-negative:
	rm -rf $(RTL_RANDOM_NEGATIVE) && mkdir -p $(RTL_RANDOM_NEGATIVE)/root
	cp -r design.json rtl $(RTL_RANDOM_NEGATIVE)/root/
	sed -i -f tests/cases/rtl_random_merge_reset.sed $(RTL_RANDOM_NEGATIVE)/root/rtl/top/frd_merge.sv
	! cmp -s rtl/top/frd_merge.sv $(RTL_RANDOM_NEGATIVE)/root/rtl/top/frd_merge.sv
	tests/expect_fail.sh $(RTL_RANDOM_NEGATIVE)/random_start.log "Assertion failed in .*u_merge: frd_merge: two lanes" \
	    env SEEDS=1 sim/random_start.sh $(RTL_RANDOM_NEGATIVE)/out $(RTL_RANDOM_NEGATIVE)/root

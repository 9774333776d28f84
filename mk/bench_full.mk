# ============================================================================
# bench_full.mk : full-width bench seen to fail on a damaged SRAM image
# ============================================================================

# The bench is built as sign-off builds it, with the lane SRAM models of
# tb/sram_models.sv on the kit's cores. Its workload run must pass on the
# committed cases and fail, on the damaged channel's tones, in a copy of the
# cases whose SRAM image has one word changed.
BENCH_NEGATIVE ?= $(abspath $(NEGATIVE))/bench_full
BENCH_DAMAGE   := tests/cases/bench_bad_image.sed
BENCH_CORES    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# A run passes only by printing BENCH PASS, as in sign-off, because the
# simulator also exits with 0 after a failing bench ends the run
bench_run = $(BENCH_NEGATIVE)/obj/Vtamarin_frd_tb $(1) | tee /dev/stderr | grep '^BENCH PASS' > /dev/null

.PHONY: bench-negative

bench-negative:
	rm -rf $(BENCH_NEGATIVE) && mkdir -p $(BENCH_NEGATIVE)/root/tests
	cp -r tests/cases $(BENCH_NEGATIVE)/root/tests/
	sed -i -f $(BENCH_DAMAGE) $(BENCH_NEGATIVE)/root/tests/cases/workload_preload.hex
	! cmp -s tests/cases/workload_preload.hex $(BENCH_NEGATIVE)/root/tests/cases/workload_preload.hex
	. sim/common.sh && liberty_models $(BENCH_NEGATIVE)/cells.v > $(BENCH_NEGATIVE)/models.log 2>&1
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --top-module tamarin_frd_tb -Mdir $(BENCH_NEGATIVE)/obj \
	    $(BENCH_NEGATIVE)/cells.v sim/clock_gate.sv $(BENCH_CORES) tb/sram_models.sv \
	    $(call json_files,design.json) tb/tamarin_frd_tb.sv > $(BENCH_NEGATIVE)/build.log 2>&1
	bash -c "$(call bench_run,+test=workload +period_ns=7.142)" > $(BENCH_NEGATIVE)/workload_good.log 2>&1
	cd $(BENCH_NEGATIVE)/root && $(abspath $(EXPECT)) $(BENCH_NEGATIVE)/workload.log \
	    "channel 301 of case frame 0: tone" bash -c "$(call bench_run,+test=workload +period_ns=7.142)"

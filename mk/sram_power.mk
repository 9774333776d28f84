# ============================================================================
# sram_power.mk : lane SRAM power counted in full
# ============================================================================

SRAM_POWER_OUT      ?= $(BUILD)/sim/sram_power
SRAM_POWER_NEGATIVE ?= $(BUILD)/negative/sram_power
SRAM_EVIDENCE       ?= $(BUILD)/signoff/frd_lane
SRAM_POWER_LOG      := $(SRAM_POWER_OUT)/run/workload.log
SRAM_POWER_SCRIPT   := flow/reports/sram_power.py
SRAM_POWER_FILES    := $(addprefix signoff/frd_lane.power_,run.toml frames.toml readback.toml)
SRAM_POWER_ENERGY   := tests/cases/sram_power_read_group.sed
SRAM_POWER_COUNT    := tests/cases/sram_power_count.sed
SRAM_1P_VIEW        := RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
SRAM_VIEWS          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

.PHONY: sram-power sram-power-update sram-power-negative sram-power-count-negative sram-power-evidence

ci: sram-power sram-power-negative sram-power-count-negative

# Workload run with the SRAM and phase monitors, over the committed windows
$(SRAM_POWER_LOG): sim/sram_power.sh sim/common.sh design.json designs/frd_lane.json $(SRAM_POWER_FILES) \
                   $(wildcard rtl/*/*.sv tb/*.sv tests/cases/workload_*.hex)
	sim/sram_power.sh $(dir $@)

# The generated values must equal the committed ones
sram-power: $(SRAM_POWER_LOG)
	python3 $(SRAM_POWER_SCRIPT) $(SRAM_POWER_LOG) --out $(SRAM_POWER_OUT)/toml \
	    --table $(SRAM_POWER_OUT)/sram_power.txt --compare signoff

# Rewrites the committed files after a change of RTL, bench or views
sram-power-update: $(SRAM_POWER_LOG)
	python3 $(SRAM_POWER_SCRIPT) $(SRAM_POWER_LOG) --out signoff --table $(SRAM_POWER_OUT)/sram_power.txt

# The generator must refuse a 1P view whose read group names the idle state
sram-power-negative: $(SRAM_POWER_LOG)
	rm -rf $(SRAM_POWER_NEGATIVE) && mkdir -p $(SRAM_POWER_NEGATIVE)
	sed -f $(SRAM_POWER_ENERGY) $(SRAM_VIEWS)/$(SRAM_1P_VIEW) > $(SRAM_POWER_NEGATIVE)/$(SRAM_1P_VIEW)
	! cmp -s $(SRAM_VIEWS)/$(SRAM_1P_VIEW) $(SRAM_POWER_NEGATIVE)/$(SRAM_1P_VIEW)
	tests/expect_fail.sh $(SRAM_POWER_NEGATIVE)/energy.log \
	    "SRAM POWER FAIL: .*pin A_CLK: groups .* both hold in state 100" \
	    python3 $(SRAM_POWER_SCRIPT) $(SRAM_POWER_LOG) \
	    --lib RM_IHPSG13_1P_256x48_c2_bm_bist=$(SRAM_POWER_NEGATIVE)/$(SRAM_1P_VIEW)

# ... and counts whose states do not add up to the clock edges
sram-power-count-negative: $(SRAM_POWER_LOG)
	mkdir -p $(SRAM_POWER_NEGATIVE)
	sed -f $(SRAM_POWER_COUNT) $(SRAM_POWER_LOG) > $(SRAM_POWER_NEGATIVE)/workload.log
	! cmp -s $(SRAM_POWER_LOG) $(SRAM_POWER_NEGATIVE)/workload.log
	tests/expect_fail.sh $(SRAM_POWER_NEGATIVE)/count.log \
	    "SRAM POWER FAIL: u_lane0.u_sram_coef.u_macro port A (run): states add up to" \
	    python3 $(SRAM_POWER_SCRIPT) $(SRAM_POWER_NEGATIVE)/workload.log

# Sign-off's own enable activities and macro rows, from a finished power run
sram-power-evidence: $(SRAM_POWER_LOG)
	python3 $(SRAM_POWER_SCRIPT) $(SRAM_POWER_LOG) \
	    --evidence $(SRAM_EVIDENCE)/activity/activity.tcl $(SRAM_EVIDENCE)/power/instances.tsv \
	    --agree RM_IHPSG13_2P_256x32_c2_bm_bist=$(SRAM_EVIDENCE)/power/macro0.lib \
	    --agree RM_IHPSG13_1P_256x48_c2_bm_bist=$(SRAM_EVIDENCE)/power/macro1.lib \
	    > $(SRAM_POWER_OUT)/evidence.txt
	cat $(SRAM_POWER_OUT)/evidence.txt

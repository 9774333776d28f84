# ============================================================================
# power_windows.mk : power of both levels over the workload's windows
# ============================================================================

# Each window is a configuration of its own, run with --only power into a
# folder outside the release's sign-off folder. The top counts each lane at
# the lane's figure for the same window and SRAM setting, never at a report
# found under build/signoff.

WINDOWS_OUT   ?= $(BUILD)/windows
WINDOWS       ?= frames readback
WINDOW_SRAMS  ?= full
WINDOW_VARS   ?=
WINDOW_CONFIG := flow/reports/window_config.py

.PHONY: power-windows power-windows-negative

ci: power-windows-negative

window_runs = $(foreach window,$(WINDOWS),$(foreach sram,$(WINDOW_SRAMS),$(WINDOWS_OUT)/$(1).$(window).$(sram)/report.json))

# Each run's reports are kept, though make takes the lane's for an
# intermediate file of the top's
.PRECIOUS: $(WINDOWS_OUT)/frd_lane.%/report.json $(WINDOWS_OUT)/tamarin_frd.%/report.json

power-windows: $(call window_runs,tamarin_frd)
	python3 flow/reports/release_tables.py --power \
	    $(foreach run,$(call window_runs,frd_lane),$(patsubst frd_lane.%,%,$(notdir $(patsubst %/,%,$(dir $(run))))) $(run) \
	    $(subst frd_lane.,tamarin_frd.,$(run))) > $(WINDOWS_OUT)/power.rst
	cat $(WINDOWS_OUT)/power.rst

# $(WINDOWS_OUT)/LEVEL.WINDOW.SRAM/report.json
$(WINDOWS_OUT)/frd_lane.%/report.json: $(WINDOW_CONFIG)
	mkdir -p $(WINDOWS_OUT)
	python3 $(WINDOW_CONFIG) $(WINDOWS_OUT)/frd_lane.$*.toml frd_lane $(subst ., ,$*)
	signoff run $(WINDOWS_OUT)/frd_lane.$*.toml --only power -j $(SIGNOFF_J) $(WINDOW_VARS) \
	    --out $(WINDOWS_OUT)/frd_lane.$* > $(WINDOWS_OUT)/frd_lane.$*.log 2>&1 \
	    || { tail -20 $(WINDOWS_OUT)/frd_lane.$*.log; exit 1; }
	grep -q "^SIGNOFF PARTIAL" $(WINDOWS_OUT)/frd_lane.$*.log

$(WINDOWS_OUT)/tamarin_frd.%/report.json: $(WINDOWS_OUT)/frd_lane.%/report.json $(WINDOW_CONFIG)
	python3 $(WINDOW_CONFIG) $(WINDOWS_OUT)/tamarin_frd.$*.toml tamarin_frd $(subst ., ,$*) $<
	signoff run $(WINDOWS_OUT)/tamarin_frd.$*.toml --only power -j $(SIGNOFF_J) $(WINDOW_VARS) \
	    --out $(WINDOWS_OUT)/tamarin_frd.$* > $(WINDOWS_OUT)/tamarin_frd.$*.log 2>&1 \
	    || { tail -20 $(WINDOWS_OUT)/tamarin_frd.$*.log; exit 1; }
	grep -q "^SIGNOFF PARTIAL" $(WINDOWS_OUT)/tamarin_frd.$*.log

# The top's window must refuse a lane report without a power figure
power-windows-negative:
	mkdir -p $(BUILD)/negative/windows
	echo '{"figures": {}}' > $(BUILD)/negative/windows/report.json
	tests/expect_fail.sh $(BUILD)/negative/windows/config.log "no power_mw in" \
	    python3 $(WINDOW_CONFIG) $(BUILD)/negative/windows/top.toml tamarin_frd frames full $(BUILD)/negative/windows/report.json

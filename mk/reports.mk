# ============================================================================
# reports.mk : timing, power and IR reports of the signed-off run
# ============================================================================

REPORTS_OUT   ?= $(BUILD)/reports
REPORTS_LANE  ?= $(BUILD)/signoff/frd_lane
REPORTS_TOP   ?= $(BUILD)/signoff/tamarin_frd
REPORTS_JOBS  ?= 2
REPORTS_PATHS ?= 5

# Names the sign-off run in the excerpt, for example "make signoff at 1a2b3c4"
REPORTS_RUN   ?=

REPORTS_DIR     := flow/reports
REPORTS_MODES   := func_a func_b shift
REPORTS_TIMING  := $(foreach level,frd_lane tamarin_frd flat,$(foreach mode,$(REPORTS_MODES), \
                     $(foreach corner,slow fast,$(REPORTS_OUT)/timing/$(level).$(mode).$(corner).rpt)))
REPORTS_FLAT    := $(foreach mode,$(REPORTS_MODES),$(foreach corner,slow fast,$(REPORTS_OUT)/flat/$(mode).$(corner).log))
REPORTS_POWER   := $(foreach level,frd_lane tamarin_frd,$(foreach mode,$(REPORTS_MODES),$(REPORTS_OUT)/power/$(level).$(mode).rpt))
REPORTS_IR      := $(REPORTS_OUT)/ir/frd_lane.rpt $(REPORTS_OUT)/ir/tamarin_frd.rpt
REPORTS_SIGNOFF := $(REPORTS_LANE)/report.json $(REPORTS_TOP)/report.json

.PHONY: reports reports-sessions reports-negative

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

reports_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C))
reports_field  = $(word $(2),$(subst ., ,$(1)))

# $(call reports_design,LEVEL,CORNER)
reports_design = $(if $(filter frd_lane,$(1)), \
                   NETLIST=$(REPORTS_LANE)/layout/final.v SPEF=$(REPORTS_LANE)/parasitics/$(call reports_corner,$(2)).spef, \
                   NETLIST=$(REPORTS_TOP)/layout/final.v SPEF=$(REPORTS_TOP)/parasitics/$(call reports_corner,$(2)).spef \
                   LANE_VIEWS=$(LANE_VIEWS) LANE_NETLIST=$(REPORTS_LANE)/layout/final.v \
                   LANE_SPEF=$(REPORTS_LANE)/parasitics/$(call reports_corner,$(2)).spef)

$(REPORTS_OUT)/timing/%.rpt: $(REPORTS_DIR)/timing.tcl $(REPORTS_DIR)/design.tcl $(wildcard sdc/*_func_*.sdc sdc/*_shift.sdc) $(REPORTS_SIGNOFF)
	mkdir -p $(@D)
	env LEVEL=$(call reports_field,$*,1) MODE=$(call reports_field,$*,2) CORNER=$(call reports_field,$*,3) \
	    PATHS=$(REPORTS_PATHS) REPORT=$@ $(call reports_design,$(call reports_field,$*,1),$(call reports_field,$*,3)) \
	    sta -no_init -threads 1 -exit $(REPORTS_DIR)/timing.tcl > $(@:.rpt=.log) 2>&1

$(REPORTS_OUT)/power/%.rpt: $(REPORTS_DIR)/power.tcl $(REPORTS_DIR)/design.tcl $(wildcard sdc/*_func_*.sdc sdc/*_shift.sdc) $(REPORTS_SIGNOFF)
	mkdir -p $(@D)
	env LEVEL=$(call reports_field,$*,1) MODE=$(call reports_field,$*,2) CORNER=typ REPORT=$@ \
	    ACTIVITY=$(if $(filter frd_lane,$(call reports_field,$*,1)),$(REPORTS_LANE),$(REPORTS_TOP))/activity/activity.tcl \
	    $(call reports_design,$(call reports_field,$*,1),typ) \
	    sta -no_init -threads 1 -exit $(REPORTS_DIR)/power.tcl > $(@:.rpt=.log) 2>&1

$(REPORTS_OUT)/ir/%.rpt: $(REPORTS_DIR)/ir.tcl signoff/%.limits.toml $(REPORTS_SIGNOFF)
	mkdir -p $(@D)
	env LEVEL=$* IR_DIR=$(if $(filter frd_lane,$*),$(REPORTS_LANE),$(REPORTS_TOP))/ir REPORT=$@ \
	    tclsh $(REPORTS_DIR)/ir.tcl > $(@:.rpt=.log) 2>&1

# The flat check itself, called as make flat-timing calls it. Its exit code
# gives the design's verdict, so a log that ends in a verdict is a report.
$(REPORTS_OUT)/flat/%.log: TOP_SO = $(REPORTS_TOP)
$(REPORTS_OUT)/flat/%.log: LANE_SO = $(REPORTS_LANE)
$(REPORTS_OUT)/flat/%.log: flow/common/flat_timing.tcl $(wildcard sdc/tamarin_frd_func_*.sdc sdc/tamarin_frd_shift.sdc) $(REPORTS_SIGNOFF)
	mkdir -p $(@D)
	$(call flat_run,$(call reports_field,$*,1),$(call reports_field,$*,2)) > $@.part 2>&1 \
	    || grep -q "verdict FAIL" $@.part
	mv $@.part $@

reports-sessions: $(REPORTS_TIMING) $(REPORTS_FLAT) $(REPORTS_POWER) $(REPORTS_IR)

# ----------------------------------------------------------------------------
# Summary and excerpts
# ----------------------------------------------------------------------------

REPORTS_CHECK = tclsh $(REPORTS_DIR)/check.tcl

reports:
	$(MAKE) --no-print-directory -j$(REPORTS_JOBS) reports-sessions
	env REPORTS=$(REPORTS_OUT) LANE_SIGNOFF=$(REPORTS_LANE) TOP_SIGNOFF=$(REPORTS_TOP) $(REPORTS_CHECK) \
	    > $(REPORTS_OUT)/check.log 2>&1 || { tail -5 $(REPORTS_OUT)/check.log; exit 1; }
	env SUMMARY=$(REPORTS_OUT)/summary.tsv RUN="$(REPORTS_RUN)" EXCERPT=$(REPORTS_OUT)/tamarin_frd_reports.rst BUILD_DIR=$(BUILD) \
	    tclsh $(REPORTS_DIR)/excerpt.tcl
	cat $(REPORTS_OUT)/check.log

# The check is seen to fail on damaged copies of good reports: a path cut
# short, a section left out and a figure that cannot be read. The power
# report is seen to fail on workload activity whose names match no pin.
REPORTS_BAD = $(NEGATIVE)/reports

# $(call damaged_reports,CASE,FILE)
damaged_reports = rm -rf $(REPORTS_BAD)/$(1) && mkdir -p $(REPORTS_BAD) \
                  && cp -r $(REPORTS_OUT) $(REPORTS_BAD)/$(1) \
                  && sed -i -f tests/cases/$(1).sed $(REPORTS_BAD)/$(1)/$(2)

reports-negative: reports
	$(call damaged_reports,reports_cut_path,timing/tamarin_frd.func_a.slow.rpt)
	$(EXPECT) $(REPORTS_BAD)/reports_cut_path.log "path 1 of section 'setup paths clk_a' unparsed" \
	    env REPORTS=$(REPORTS_BAD)/reports_cut_path LANE_SIGNOFF=$(REPORTS_LANE) TOP_SIGNOFF=$(REPORTS_TOP) $(REPORTS_CHECK)
	$(call damaged_reports,reports_no_hold,timing/frd_lane.func_b.fast.rpt)
	$(EXPECT) $(REPORTS_BAD)/reports_no_hold.log "section 'hold' missing" \
	    env REPORTS=$(REPORTS_BAD)/reports_no_hold LANE_SIGNOFF=$(REPORTS_LANE) TOP_SIGNOFF=$(REPORTS_TOP) $(REPORTS_CHECK)
	$(call damaged_reports,reports_bad_drop,ir/tamarin_frd.rpt)
	$(EXPECT) $(REPORTS_BAD)/reports_bad_drop.log "figure not read" \
	    env REPORTS=$(REPORTS_BAD)/reports_bad_drop LANE_SIGNOFF=$(REPORTS_LANE) TOP_SIGNOFF=$(REPORTS_TOP) $(REPORTS_CHECK)
	mkdir -p $(REPORTS_BAD)
	sed -f tests/cases/reports_activity_names.sed $(REPORTS_TOP)/activity/activity.tcl > $(REPORTS_BAD)/activity.tcl
	$(EXPECT) $(REPORTS_BAD)/reports_activity_names.log "activity set on [0-9]* of" \
	    env LEVEL=tamarin_frd MODE=func_a CORNER=typ REPORT=$(REPORTS_BAD)/power.rpt ACTIVITY=$(REPORTS_BAD)/activity.tcl \
	    $(call reports_design,tamarin_frd,typ) sta -no_init -threads 1 -exit $(REPORTS_DIR)/power.tcl

# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
SIGNOFF_J  ?= 4
BUILD      := build
STAMPS     := $(BUILD)/stamps
STAGE      := flow/common/stage.sh

.PHONY: all ci model-test bench bench-lane mutants lane lane-placed top early early-lane early-top \
        check-floorplan check-negative clean

all: ci

# Flow fragments
include flow/frd_lane/lane.mk
include flow/tamarin_frd/top.mk

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_RTL   := $(call json_files,designs/frd_lane.json)
TOP_RTL    := $(filter-out rtl/lane/%,$(call json_files,design.json))
LANE_CTS   := $(addprefix flow/frd_lane/,cts_prepare.tcl cts_repair.tcl lane_report.tcl)
LANE_ROUTE := $(addprefix flow/frd_lane/,global_route.tcl grt_report.tcl)
LANE_FINAL := $(addprefix flow/frd_lane/,final_report.tcl)
LANE_VIEW  := $(addprefix flow/frd_lane/,views.tcl)
LANE_FLOW  := $(filter-out $(LANE_CTS) $(LANE_ROUTE) $(LANE_FINAL) $(LANE_VIEW), \
              $(sort $(wildcard flow/frd_lane/*.tcl flow/frd_lane/*.sh))) flow/frd_lane/config.mk flow/frd_lane/lane.mk
TOP_FLOW   := $(sort $(wildcard flow/tamarin_frd/*.tcl)) flow/tamarin_frd/config.mk flow/tamarin_frd/top.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

# The committed bench cases must be what the model writes now
model-test:
	python3 model/frd_model.py --self-test
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/frd_model.py --cases $(BUILD)/cases > /dev/null
	for file in $(BUILD)/cases/*.hex; do cmp "$$file" tests/cases/$$(basename "$$file") || exit 1; done

bench:
	signoff run signoff/tamarin_frd.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(BUILD)/signoff/bench_top

bench-lane:
	signoff run signoff/frd_lane.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(BUILD)/signoff/bench_lane

mutants:
	signoff run signoff/tamarin_frd.toml --only mutants -j $(SIGNOFF_J) --out $(BUILD)/signoff/mutants_top

# ----------------------------------------------------------------------------
# Layout, stage by stage
# ----------------------------------------------------------------------------

# Each stage runs again only when the content of its inputs, or the stamp
# of the stage before it, has changed.
lane-placed:
	$(STAGE) $(STAMPS)/lane_synth "$(LANE_RTL) sdc/frd_lane_flow.sdc flow/frd_lane/config.mk" \
	    $(MAKE) lane-synth
	$(STAGE) $(STAMPS)/lane_floorplan "$(STAMPS)/lane_synth $(LANE_FLOW)" \
	    $(MAKE) lane-floorplan
	$(STAGE) $(STAMPS)/lane_place "$(STAMPS)/lane_floorplan" \
	    $(MAKE) lane-place

lane: lane-placed
	$(STAGE) $(STAMPS)/lane_cts "$(STAMPS)/lane_place $(LANE_CTS)" \
	    $(MAKE) lane-cts
	$(STAGE) $(STAMPS)/lane_grt "$(STAMPS)/lane_cts $(LANE_ROUTE)" \
	    $(MAKE) lane-grt
	$(STAGE) $(STAMPS)/lane_route "$(STAMPS)/lane_grt" \
	    $(MAKE) lane-route
	$(STAGE) $(STAMPS)/lane_final "$(STAMPS)/lane_route $(LANE_FINAL)" \
	    $(MAKE) lane-final
	$(STAGE) $(STAMPS)/lane_views "$(STAMPS)/lane_final $(LANE_VIEW)" \
	    $(MAKE) lane-views

top: lane
	$(STAGE) $(STAMPS)/top_synth "$(TOP_RTL) sdc/tamarin_frd_flow.sdc flow/tamarin_frd/config.mk $(STAMPS)/lane_views" \
	    $(MAKE) top-synth
	$(STAGE) $(STAMPS)/top_floorplan "$(STAMPS)/top_synth $(TOP_FLOW)" \
	    $(MAKE) top-floorplan
	$(STAGE) $(STAMPS)/top_place "$(STAMPS)/top_floorplan" \
	    $(MAKE) top-place

# ----------------------------------------------------------------------------
# Checks of the placed levels
# ----------------------------------------------------------------------------

early: early-lane early-top

early-lane: lane
	signoff run signoff/frd_lane.toml --early $(LANE_RESULTS)/3_place.odb -j $(SIGNOFF_J) \
	    --out $(BUILD)/signoff/early_lane

early-top: top
	signoff run signoff/tamarin_frd.toml --early $(TOP_RESULTS)/3_place.odb -j $(SIGNOFF_J) \
	    --out $(BUILD)/signoff/early_top

check-floorplan: lane top
	$(MAKE) lane-check
	$(MAKE) top-floorplan-check
	PLACED_ODB=$(LANE_RESULTS)/3_place.odb openroad -no_init -exit flow/common/check_placed.tcl
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit flow/common/check_placed.tcl

# Each check is seen to fail on a damaged copy of its database
NEGATIVE := $(BUILD)/negative
EXPECT   := tests/expect_fail.sh

check-negative: lane top
	mkdir -p $(NEGATIVE)
	GOOD_ODB=$(LANE_RESULTS)/3_place.odb BAD_ODB=$(NEGATIVE)/lane.odb \
	    openroad -no_init -exit tests/cases/bad_lane_placed.tcl > $(NEGATIVE)/lane_make.log 2>&1
	GOOD_ODB=$(TOP_RESULTS)/3_place.odb BAD_ODB=$(NEGATIVE)/top.odb \
	    openroad -no_init -exit tests/cases/bad_top_placed.tcl > $(NEGATIVE)/top_make.log 2>&1
	$(EXPECT) $(NEGATIVE)/lane_check.log "FAIL signal pins" \
	    env LANE_RESULTS=$(LANE_RESULTS) LANE_SETTINGS=$(LANE_BUILD)/settings.txt LANE_PLACED_ODB=$(NEGATIVE)/lane.odb \
	    openroad -no_init -exit flow/frd_lane/check_floorplan.tcl
	$(EXPECT) $(NEGATIVE)/lane_placed.log "FAIL no macro overlap" \
	    env PLACED_ODB=$(NEGATIVE)/lane.odb openroad -no_init -exit flow/common/check_placed.tcl
	$(EXPECT) $(NEGATIVE)/lane_supply.log "supply nets, [1-9]" \
	    env PLACED_ODB=$(NEGATIVE)/lane.odb openroad -no_init -exit flow/common/check_placed.tcl
	$(EXPECT) $(NEGATIVE)/top_check.log "FAIL" \
	    env TOP_ODB=$(NEGATIVE)/top.odb openroad -no_init -exit flow/tamarin_frd/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test bench bench-lane mutants lane top early check-floorplan check-negative

clean:
	rm -rf $(BUILD)/*

# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
SIGNOFF_J  ?= 4
BUILD      := build
STAMPS     := $(BUILD)/stamps
STAGE      := flow/common/stage.sh

.PHONY: all ci model-test bench bench-lane mutants coverage lane lane-placed top early early-lane early-top \
        check-floorplan check-clock-mux check-negative clean

all: ci

# Flow fragments
include flow/frd_lane/lane.mk
include flow/frd_lane/fill.mk
include flow/tamarin_frd/top.mk
include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_RTL   := $(call json_files,designs/frd_lane.json)
TOP_RTL    := $(filter-out rtl/lane/%,$(call json_files,design.json))
LANE_CTS   := $(addprefix flow/frd_lane/,cts_prepare.tcl gate_clones.tcl cts_repair.tcl lane_report.tcl)
LANE_ROUTE := $(addprefix flow/frd_lane/,global_route.tcl grt_repair.tcl diodes.tcl)
LANE_ECO   := $(addprefix flow/frd_lane/,eco_parasitics.tcl eco.tcl lane_report.tcl diodes.tcl cut_pairs.tcl)
LANE_FINAL := $(addprefix flow/frd_lane/,final_report.tcl)
LANE_VIEW  := $(addprefix flow/frd_lane/,views.tcl)
LANE_FLOW  := $(filter-out $(LANE_CTS) $(LANE_ROUTE) $(LANE_ECO) $(LANE_FINAL) $(LANE_VIEW), \
              $(sort $(wildcard flow/frd_lane/*.tcl flow/frd_lane/*.sh))) flow/frd_lane/config.mk flow/frd_lane/lane.mk \
              flow/common/spares.tcl
TOP_CTS    := $(addprefix flow/tamarin_frd/,clock_tree.tcl clock_balance.tcl lines.tcl shift_hold.tcl) sdc/tamarin_frd_shift.sdc
TOP_ROUTE  := $(addprefix flow/tamarin_frd/,route_setup.tcl antennas.tcl)
TOP_ECO    := $(addprefix flow/tamarin_frd/,eco_parasitics.tcl eco.tcl) flow/common/lane_credit.tcl \
              $(addprefix sdc/tamarin_frd_,func_a.sdc func_b.sdc shift.sdc)
TOP_GDS    := flow/tamarin_frd/gds_fill.py $(STAMPS)/lane_fill $(LANE_RESULTS)/6_final.gds
TOP_FLOW   := $(filter-out $(TOP_CTS) $(TOP_ROUTE) $(TOP_ECO) flow/tamarin_frd/clock_report.tcl, \
              $(sort $(wildcard flow/tamarin_frd/*.tcl))) flow/tamarin_frd/config.mk flow/tamarin_frd/top.mk \
              flow/common/spares.tcl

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

coverage:
	signoff run signoff/tamarin_frd.toml --only coverage -j $(SIGNOFF_J) --out $(BUILD)/signoff/coverage_top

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
	$(STAGE) $(STAMPS)/lane_eco "$(STAMPS)/lane_route $(LANE_ECO)" \
	    $(MAKE) lane-eco
	$(STAGE) $(STAMPS)/lane_final "$(STAMPS)/lane_eco $(LANE_FINAL)" \
	    $(MAKE) lane-final
	$(STAGE) $(STAMPS)/lane_views "$(STAMPS)/lane_final $(LANE_VIEW)" \
	    $(MAKE) lane-views
	$(STAGE) $(STAMPS)/lane_fill "$(STAMPS)/lane_views $(LANE_RESULTS)/6_1_merged.gds flow/tamarin_frd/gds_fill.py flow/frd_lane/fill.mk" \
	    $(MAKE) lane-fill

top: lane
	$(STAGE) $(STAMPS)/top_synth "$(TOP_RTL) sdc/tamarin_frd_flow.sdc flow/tamarin_frd/config.mk $(STAMPS)/lane_views" \
	    $(MAKE) top-synth
	$(STAGE) $(STAMPS)/top_floorplan "$(STAMPS)/top_synth $(TOP_FLOW)" \
	    $(MAKE) top-floorplan
	$(STAGE) $(STAMPS)/top_place "$(STAMPS)/top_floorplan" \
	    $(MAKE) top-place
	$(STAGE) $(STAMPS)/top_cts "$(STAMPS)/top_place $(TOP_CTS)" \
	    $(MAKE) top-cts
	$(STAGE) $(STAMPS)/top_route "$(STAMPS)/top_cts $(TOP_ROUTE)" \
	    $(MAKE) top-route
	$(STAGE) $(STAMPS)/top_eco "$(STAMPS)/top_route $(TOP_ECO)" \
	    $(MAKE) top-eco
	$(STAGE) $(STAMPS)/top_finish "$(STAMPS)/top_eco" \
	    $(MAKE) top-finish
	$(STAGE) $(STAMPS)/top_gds "$(STAMPS)/top_finish $(TOP_GDS)" \
	    $(MAKE) top-gds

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

# Only the active plan's clock reaches the core, and both mux enables are timed
MUX_CHECK = NETLIST=$(TOP_RESULTS)/1_2_yosys.v LANE_LIB=$(LANE_VIEWS)/frd_lane_slow.lib

check-clock-mux: top
	MODE=func_a $(MUX_CHECK) sta -no_init -exit sdc/check_clock_mux.tcl
	MODE=func_b $(MUX_CHECK) sta -no_init -exit sdc/check_clock_mux.tcl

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
	$(EXPECT) $(NEGATIVE)/clock_mux.log "FAIL u_clkmux.u_gate_a.u_cell/GATE max" \
	    env MODE=func_a SDC=tests/cases/bad_clock_mux.tcl $(MUX_CHECK) sta -no_init -exit sdc/check_clock_mux.tcl
	$(foreach damage,pin spare, \
	    GOOD_ODB=$(LANE_RESULTS)/3_place.odb BAD_ODB=$(NEGATIVE)/lane_$(damage).odb DAMAGE=$(damage) \
	        openroad -no_init -exit tests/cases/bad_lane_spares.tcl > $(NEGATIVE)/lane_$(damage)_make.log 2>&1 || exit 1;)
	$(EXPECT) $(NEGATIVE)/lane_pin_check.log "FAIL release pins" \
	    env LANE_RESULTS=$(LANE_RESULTS) LANE_SETTINGS=$(LANE_BUILD)/settings.txt LANE_PLACED_ODB=$(NEGATIVE)/lane_pin.odb \
	    openroad -no_init -exit flow/frd_lane/check_floorplan.tcl
	$(EXPECT) $(NEGATIVE)/lane_spare_check.log "FAIL spare cells" \
	    env LANE_RESULTS=$(LANE_RESULTS) LANE_SETTINGS=$(LANE_BUILD)/settings.txt LANE_PLACED_ODB=$(NEGATIVE)/lane_spare.odb \
	    openroad -no_init -exit flow/frd_lane/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------------

SIM_OUT      := $(BUILD)/sim
SIM_LANE_ODB ?= $(LANE_RESULTS)/3_place.odb
SIM_TOP_ODB  ?= $(TOP_RESULTS)/3_place.odb

.PHONY: sim sim-fourstate sim-fourstate-netlist sim-switch sim-switch-rtl sim-scan-lane sim-scan-chip \
        sim-negative

sim: sim-fourstate sim-fourstate-netlist sim-switch sim-scan-lane sim-scan-chip

sim-fourstate:
	sim/fourstate.sh $(SIM_OUT)/fourstate rtl

sim-fourstate-netlist: top
	LANE_ODB=$(SIM_LANE_ODB) TOP_ODB=$(SIM_TOP_ODB) sim/fourstate.sh $(SIM_OUT)/fourstate_netlist netlist

sim-switch: top
	LANE_ODB=$(SIM_LANE_ODB) TOP_ODB=$(SIM_TOP_ODB) sim/switch.sh $(SIM_OUT)/switch netlist

sim-switch-rtl:
	sim/switch.sh $(SIM_OUT)/switch_rtl rtl

sim-scan-lane: lane-placed
	LANE_ODB=$(SIM_LANE_ODB) sim/scan.sh $(SIM_OUT)/scan_lane lane

sim-scan-chip: top
	LANE_ODB=$(SIM_LANE_ODB) TOP_ODB=$(SIM_TOP_ODB) sim/scan.sh $(SIM_OUT)/scan_chip chip

# Each simulation check is seen to fail on a damaged copy of its input: the
# RTL with one sed script of tests/cases applied, or a damaged lane database.
SIM_NEGATIVE := $(NEGATIVE)/sim

# $(call damaged_rtl,CASE,FILE)
damaged_rtl = rm -rf $(SIM_NEGATIVE)/$(1) && mkdir -p $(SIM_NEGATIVE)/$(1) \
              && cp -r design.json rtl $(SIM_NEGATIVE)/$(1)/ \
              && sed -i -f tests/cases/$(1).sed $(SIM_NEGATIVE)/$(1)/$(2)

sim-negative: lane-placed
	mkdir -p $(SIM_NEGATIVE)
	$(call damaged_rtl,fourstate_no_frame_reset,rtl/top/frd_tx_out.sv)
	$(EXPECT) $(SIM_NEGATIVE)/fourstate_no_frame_reset.log "tx_frame unknown" \
	    sim/fourstate.sh $(SIM_NEGATIVE)/fourstate_no_frame_reset/out rtl $(SIM_NEGATIVE)/fourstate_no_frame_reset
	$(call damaged_rtl,fourstate_spi_count,rtl/top/frd_spi_slave.sv)
	$(EXPECT) $(SIM_NEGATIVE)/fourstate_spi_count.log "first write after rst_n" \
	    sim/fourstate.sh $(SIM_NEGATIVE)/fourstate_spi_count/out rtl $(SIM_NEGATIVE)/fourstate_spi_count
	$(call damaged_rtl,switch_early_mux,rtl/top/frd_plan_ctrl.sv)
	$(EXPECT) $(SIM_NEGATIVE)/switch_early_mux.log "tx_clk phase of .* inside frame" \
	    env SEEDS=1 sim/switch.sh $(SIM_NEGATIVE)/switch_early_mux/out rtl $(SIM_NEGATIVE)/switch_early_mux
	$(call damaged_rtl,switch_open_gates,rtl/top/frd_clkmux.sv)
	$(EXPECT) $(SIM_NEGATIVE)/switch_open_gates.log "core clock .* phase of" \
	    env SEEDS=1 sim/switch.sh $(SIM_NEGATIVE)/switch_open_gates/out rtl $(SIM_NEGATIVE)/switch_open_gates
	GOOD_ODB=$(SIM_LANE_ODB) BAD_ODB=$(SIM_NEGATIVE)/lane_enable.odb DAMAGE=enable \
	    openroad -no_init -exit tests/cases/bad_lane_scan.tcl > $(SIM_NEGATIVE)/lane_enable_make.log 2>&1
	$(EXPECT) $(SIM_NEGATIVE)/scan_enable.log "pattern found after -1 shifts" \
	    env LANE_ODB=$(SIM_NEGATIVE)/lane_enable.odb sim/scan.sh $(SIM_NEGATIVE)/scan_enable lane
	GOOD_ODB=$(SIM_LANE_ODB) BAD_ODB=$(SIM_NEGATIVE)/lane_link.odb DAMAGE=link \
	    openroad -no_init -exit tests/cases/bad_lane_scan.tcl > $(SIM_NEGATIVE)/lane_link_make.log 2>&1
	$(EXPECT) $(SIM_NEGATIVE)/scan_link.log "lane chains broken" \
	    env LANE_ODB=$(SIM_NEGATIVE)/lane_link.odb sim/scan.sh $(SIM_NEGATIVE)/scan_link lane
	GOOD_ODB=$(SIM_LANE_ODB) BAD_ODB=$(SIM_NEGATIVE)/lane_spare.odb DAMAGE=spare \
	    openroad -no_init -exit tests/cases/bad_lane_spares.tcl > $(SIM_NEGATIVE)/lane_spare_make.log 2>&1
	$(EXPECT) $(SIM_NEGATIVE)/scan_spare.log "passes spare register" \
	    env LANE_ODB=$(SIM_NEGATIVE)/lane_spare.odb sim/scan.sh $(SIM_NEGATIVE)/scan_spare lane

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# signoff judges each level in its three modes, the lane first, since the
# top's levels check needs the lane's run to say PASS. The project's own
# scripts then run on the final databases and on sign-off's netlists and
# parasitics. Every part runs, and the target fails if any part failed.
SIGNOFF_OUT := $(BUILD)/signoff
LANE_SO     := $(SIGNOFF_OUT)/frd_lane
TOP_SO      := $(SIGNOFF_OUT)/tamarin_frd
FLAT_OUT    := $(BUILD)/flat_timing
FINAL_SIMS  := SIM_LANE_ODB=$(LANE_RESULTS)/6_final.odb SIM_TOP_ODB=$(TOP_RESULTS)/6_final.odb \
               SIM_OUT=$(BUILD)/sim_final

.PHONY: signoff signoff-lane signoff-top own-checks flat-timing flat-timing-negative

# The lane's sign-off runs beside the top's flow, and its output is shown
# when both are done. The top's sign-off waits for it, because its LVS
# takes the lane as clean only once the lane's GDS is signed off.
signoff: lane
	mkdir -p $(BUILD)/signoff
	status=0; top=0; \
	$(MAKE) signoff-lane > $(BUILD)/signoff/lane.log 2>&1 & lane=$$!; \
	$(MAKE) top || top=1; \
	wait $$lane || status=1; \
	cat $(BUILD)/signoff/lane.log; \
	if [ $$top = 0 ]; then \
	    $(MAKE) signoff-top || status=1; \
	    $(MAKE) own-checks || status=1; \
	else status=1; fi; \
	exit $$status

# Both sign-offs compare their figures with the committed rows of
# runs/signoff.csv and leave the file as it is. RECORD=--record writes the
# rows of a run instead; commit them only from a run that passed.
RECORD ?=
signoff-lane:
	signoff run signoff/frd_lane.toml $(RECORD) -j $(SIGNOFF_J) --out $(LANE_SO)

signoff-top:
	signoff run signoff/tamarin_frd.toml $(RECORD) -j $(SIGNOFF_J) --out $(TOP_SO)

# The project's own checks of the final levels, each run to its end
own-checks:
	status=0; \
	$(MAKE) -o lane -o top flat-timing || status=1; \
	$(MAKE) -o lane -o top top-clock-report || status=1; \
	$(MAKE) -o lane -o top check-floorplan || status=1; \
	$(MAKE) -o lane -o top -o lane-placed sim-scan-chip sim-fourstate-netlist sim-switch $(FINAL_SIMS) || status=1; \
	$(MAKE) -o lane -o top -o lane-placed sim-held-netlist sim-held-netlist-negative $(FINAL_SIMS) || status=1; \
	$(MAKE) -o lane -o top top-eco-negative || status=1; \
	$(MAKE) -o lane -o top hold-classes hold-classes-negative || status=1; \
	$(MAKE) -o lane -o top rst-credit rst-credit-negative || status=1; \
	$(MAKE) -o lane -o top -k antenna-strict antenna-strict-negative || status=1; \
	$(MAKE) -o lane -o top -k drc-recommended drc-recommended-negative || status=1; \
	exit $$status

# Flat timing in sta: both levels' sign-off netlists and parasitics, every
# mode at slow and fast, one session each
FLAT_CASES  := func_a:slow func_a:fast func_b:slow func_b:fast shift:slow shift:fast
FLAT_CORNER  = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
flat_run     = MODE=$(1) CORNER=$(2) \
               TOP_NETLIST=$(TOP_SO)/layout/final.v TOP_SPEF=$(TOP_SO)/parasitics/$(call FLAT_CORNER,$(2)).spef \
               LANE_NETLIST=$(LANE_SO)/layout/final.v LANE_SPEF=$(LANE_SO)/parasitics/$(call FLAT_CORNER,$(2)).spef \
               sta -no_init -exit flow/common/flat_timing.tcl

flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	$(foreach case,$(FLAT_CASES),$(call flat_run,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case)))) \
	    > $(FLAT_OUT)/$(subst :,_,$(case)).log 2>&1 & ) \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h -E "^(func_a|func_b|shift) " $(FLAT_OUT)/*.log | tee $(FLAT_OUT)/summary.txt; \
	for case in $(subst :,_,$(FLAT_CASES)); do \
	    grep -q "verdict PASS" $(FLAT_OUT)/$$case.log || { echo "flat-timing: $$case did not pass"; status=1; }; \
	done; \
	exit $$status

# The flat check is seen to fail: lane 1's clock made 1 ns late
flat-timing-negative:
	mkdir -p $(NEGATIVE)
	$(EXPECT) $(NEGATIVE)/flat_skew.log "verdict FAIL" \
	    env EXTRA=tests/cases/bad_flat_skew.tcl $(call flat_run,func_a,slow)
	grep -q "core  insertion .* skew" $(NEGATIVE)/flat_skew.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI takes the lane through placement and places the top on the placed
# lane's views, in a work folder of its own, then runs the checks there.
CI_TOP_WORK   := $(abspath $(BUILD))/ci/tamarin_frd
CI_LANE_VIEWS := $(abspath $(BUILD))/frd_lane/views_placed
CI_LAYOUT     := TOP_WORK=$(CI_TOP_WORK) LANE_VIEWS=$(CI_LANE_VIEWS)

ci: model-test bench bench-lane mutants coverage
	$(MAKE) lane-placed
	$(MAKE) lane-views-placed
	$(MAKE) top-synth $(CI_LAYOUT)
	$(MAKE) top-floorplan $(CI_LAYOUT)
	$(MAKE) top-place $(CI_LAYOUT)
	$(MAKE) -o lane -o top -o lane-placed early check-floorplan check-clock-mux check-negative $(CI_LAYOUT)
	$(MAKE) -o lane-placed sim-fourstate sim-scan-lane

clean:
	rm -rf $(BUILD)/*

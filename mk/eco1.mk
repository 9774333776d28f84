# ============================================================================
# eco1.mk : ECO 1 on the released chip, host clear of the sticky status
# ============================================================================

# Release 1.1's RTL, bench and cases stay as they are. ECO 1 patches a copy
# of them under build/eco1/tree, synthesises the patched top, and puts the
# difference into the released routed top in a work folder of its own, so
# that the release's databases are never written.
ECO1          := $(BUILD)/eco1
ECO1_TREE     := $(ECO1)/tree
ECO1_SYNTH    := $(abspath $(ECO1))/synth
ECO1_WORK     := $(abspath $(ECO1))/flow
ECO1_RESULTS   = $(ECO1_WORK)/results/ihp-sg13g2/tamarin_frd/base
ECO1_LOGS      = $(ECO1_WORK)/logs/ihp-sg13g2/tamarin_frd/base
ECO1_PATCHES  := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SCRIPTS  := eco/netlist_diff.py eco/eco1/edit.tcl eco/eco1/round.tcl
ECO1_SO        = $(SIGNOFF_OUT)/tamarin_frd_eco1
ECO1_RECORD   ?= --record

ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(abspath flow/tamarin_frd/config.mk) NUM_CORES=4

KIT_LIBS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO1_LIBERTY  = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(LANE_VIEWS)/frd_lane_slow.lib \
                $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
                    $(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: eco1 eco1-tree eco1-layout eco1-synth eco1-diff eco1-edit eco1-rounds eco1-signoff eco1-own-checks eco1-picture eco1-handoff eco1-pinlist eco1-pinlist-negative ci-eco1

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

eco1-tree:
	rm -rf $(ECO1_TREE) && mkdir -p $(ECO1_TREE)/tests
	cp -r design.json designs model rtl tb $(ECO1_TREE)/
	cp -r tests/cases $(ECO1_TREE)/tests/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_TREE) < $$patch || exit 1; done

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ECO1_TOP_RTL = $(addprefix $(abspath $(ECO1_TREE))/,$(filter-out rtl/lane/%,$(call json_files,$(ECO1_TREE)/design.json)))

eco1-synth:
	rm -rf $(ECO1_SYNTH)
	$(ECO1_ORFS) WORK_HOME=$(ECO1_SYNTH) VERILOG_FILES="$(ECO1_TOP_RTL)" synth

eco1-diff:
	python3 eco/netlist_diff.py $(TOP_RESULTS)/1_2_yosys.v $(ECO1_SYNTH)/results/ihp-sg13g2/tamarin_frd/base/1_2_yosys.v \
	    $(ECO1_LIBERTY) --out $(ECO1)/patch.json | tee $(ECO1)/patch.txt

# The edit starts from the released final database; the rounds then mend
# timing on new cells only and hand 5_route.odb to the release's finish.
eco1-edit:
	rm -rf $(ECO1_WORK) && mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	ECO1_PATCH=$(abspath $(ECO1))/patch.json ECO1_CHANGES=$(abspath $(ECO1))/changes.txt TOP_REPO=$(CURDIR) \
	    $(ECO1_ORFS) WORK_HOME=$(ECO1_WORK) run RUN_SCRIPT=$(CURDIR)/eco/eco1/edit.tcl RUN_LOG_NAME_STEM=5_5_eco1_edit

# One session for each mode and corner, setup at slow and hold at both
ECO1_ROUNDS := func_a:slow func_b:slow shift:slow func_a:fast func_b:fast shift:fast

eco1-rounds:
	cp $(ECO1_RESULTS)/eco1_edit.odb $(ECO1_RESULTS)/eco1_round.odb
	round=0; for pair in $(ECO1_ROUNDS); do \
	    round=$$((round + 1)); mode=$${pair%:*}; corner=$${pair#*:}; \
	    TOP_REPO=$(CURDIR) TOP_ECO_ODB=eco1_round.odb TOP_ECO_STEM=eco1_round$$round \
	    $(ECO1_ORFS) WORK_HOME=$(ECO1_WORK) run RUN_SCRIPT=$(CURDIR)/flow/tamarin_frd/eco_parasitics.tcl \
	        RUN_LOG_NAME_STEM=5_6_eco1_parasitics_$$round || exit 1; \
	    TOP_REPO=$(CURDIR) TOP_ECO_ODB=eco1_round.odb TOP_ECO_STEM=eco1_round$$round ECO1_MODE=$$mode \
	        ECO1_SDC=$(CURDIR)/sdc/tamarin_frd_$$mode.sdc ECO1_CHANGES=$(abspath $(ECO1))/changes.txt \
	    $(ECO1_ORFS) WORK_HOME=$(ECO1_WORK) run RUN_SCRIPT=$(CURDIR)/eco/eco1/round.tcl \
	        RUN_LOG_NAME_STEM=5_6_eco1_round_$$round CORNERS=$$corner || exit 1; \
	done
	cp $(ECO1_RESULTS)/eco1_round.odb $(ECO1_RESULTS)/5_route.odb

eco1-layout: top
	$(STAGE) $(STAMPS)/eco1_tree "$(ECO1_PATCHES) $(LANE_RTL) $(TOP_RTL) design.json tb/tamarin_frd_tb.sv tb/sram_models.sv" \
	    $(MAKE) -o top eco1-tree
	$(STAGE) $(STAMPS)/eco1_synth "$(STAMPS)/eco1_tree $(STAMPS)/top_gds flow/tamarin_frd/config.mk sdc/tamarin_frd_flow.sdc" \
	    $(MAKE) -o top eco1-synth
	$(STAGE) $(STAMPS)/eco1_diff "$(STAMPS)/eco1_synth eco/netlist_diff.py" \
	    $(MAKE) -o top eco1-diff
	$(STAGE) $(STAMPS)/eco1_edit "$(STAMPS)/eco1_diff eco/eco1/edit.tcl flow/tamarin_frd/lines.tcl" \
	    $(MAKE) -o top eco1-edit
	$(STAGE) $(STAMPS)/eco1_rounds "$(STAMPS)/eco1_edit eco/eco1/round.tcl flow/tamarin_frd/eco_parasitics.tcl $(wildcard sdc/tamarin_frd_*.sdc)" \
	    $(MAKE) -o top eco1-rounds
	$(STAGE) $(STAMPS)/eco1_finish "$(STAMPS)/eco1_rounds" \
	    $(MAKE) -o top top-finish TOP_WORK=$(ECO1_WORK)
	$(STAGE) $(STAMPS)/eco1_gds "$(STAMPS)/eco1_finish $(TOP_GDS)" \
	    $(MAKE) -o top top-gds TOP_WORK=$(ECO1_WORK)

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO chip
# ----------------------------------------------------------------------------

# The ECO's sign-off records its own row of runs/signoff.csv; ECO1_RECORD=
# compares the committed row instead.
eco1-signoff:
	signoff run signoff/tamarin_frd_eco1.toml $(ECO1_RECORD) -j $(SIGNOFF_J) --out $(ECO1_SO)

ECO1_CHECKS  = TOP_WORK=$(ECO1_WORK) TOP_SO=$(ECO1_SO) FLAT_OUT=$(ECO1)/flat_timing
ECO1_SIMS    = SIM_LANE_ODB=$(LANE_RESULTS)/6_final.odb SIM_TOP_ODB=$(ECO1_RESULTS)/6_final.odb \
               SIM_OUT=$(ECO1)/sim_final

eco1-own-checks:
	status=0; \
	$(MAKE) -o lane -o top flat-timing $(ECO1_CHECKS) || status=1; \
	$(MAKE) -o lane -o top top-clock-report $(ECO1_CHECKS) || status=1; \
	cd $(CURDIR) && TOP_ODB=$(ECO1_RESULTS)/6_final.odb openroad -no_init -no_splash -exit \
	    -log $(ECO1)/floorplan_check.log flow/tamarin_frd/check_floorplan.tcl || status=1; \
	$(MAKE) -o lane -o top -o lane-placed sim-scan-chip sim-fourstate-netlist sim-switch $(ECO1_SIMS) || status=1; \
	sim/fourstate.sh $(ECO1)/sim_final/fourstate_rtl rtl $(ECO1_TREE) || status=1; \
	sim/switch.sh $(ECO1)/sim_final/switch_rtl rtl $(ECO1_TREE) || status=1; \
	exit $$status

# ECO 1 from the release's stages to its own checks, each part run to its
# end
eco1: eco1-layout
	status=0; \
	$(MAKE) -o top eco1-signoff || status=1; \
	$(MAKE) -o top eco1-own-checks || status=1; \
	exit $$status

# CI: the patched copy's lock, design, bench and mutants beside the release's
ci-eco1: eco1-tree
	signoff run signoff/tamarin_frd_eco1.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(BUILD)/signoff/bench_eco1
	signoff run signoff/tamarin_frd_eco1.toml --only mutants -j $(SIGNOFF_J) --out $(BUILD)/signoff/mutants_eco1

# Picture of the ECO chip with the cells that ECO 1 placed marked
ECO1_PICTURE ?= runs/tamarin_frd_eco1.png

eco1-picture:
	mark="^($$(awk '/^placed / { print $$2 }' $(ECO1)/changes.txt | sort -u | paste -sd'|' | sed 's/[][\\.$$]/\\&/g'))$$"; \
	PICTURE_ODB=$(ECO1_RESULTS)/6_final.odb PICTURE_DUMP=$(ECO1)/picture.txt PICTURE_MARK="$$mark" \
	    openroad -no_init -exit flow/common/picture_boxes.tcl > $(ECO1)/picture.log 2>&1
	PICTURE_DUMP=$(ECO1)/picture.txt PICTURE_PNG=$(ECO1_PICTURE) $(PYTHON_EXE) flow/common/picture_draw.py
	@echo "marked $$(grep -c '^mark' $(ECO1)/picture.txt) cells in $(ECO1_PICTURE)"

# ----------------------------------------------------------------------------
# Hand-off of the ECO chip
# ----------------------------------------------------------------------------

# The chip's views come from the ECO databases and the ECO's sign-off, the
# lane's from the release's, which ECO 1 leaves untouched. The pin list is
# checked against doc/pinlist.rst, which s23's DEF wrote: ECO 1 keeps
# every pin (eco1-pinlist).
ECO1_HANDOFF_SIGNOFF := $(ECO1)/signoff_views
ECO1_VIEWS := TOP_WORK=$(ECO1_WORK) HANDOFF_SIGNOFF=$(ECO1_HANDOFF_SIGNOFF) HANDOFF_OUT=$(ECO1)/handoff \
              HANDOFF_WORK=$(ECO1)/handoff.work
ECO1_RUN   ?= ECO 1 on the release build

eco1-handoff:
	rm -rf $(ECO1_HANDOFF_SIGNOFF) && mkdir -p $(ECO1_HANDOFF_SIGNOFF)
	ln -s $(abspath $(LANE_SO)) $(ECO1_HANDOFF_SIGNOFF)/frd_lane
	ln -s $(abspath $(ECO1_SO)) $(ECO1_HANDOFF_SIGNOFF)/tamarin_frd
	status=0; \
	$(MAKE) -o lane -o top handoff $(ECO1_VIEWS) || status=1; \
	$(MAKE) -o lane -o top handoff-check $(ECO1_VIEWS) || status=1; \
	$(MAKE) -o lane -o top reports REPORTS_TOP=$(ECO1_SO) REPORTS_OUT=$(ECO1)/reports TOP_WORK=$(ECO1_WORK) \
	    REPORTS_RUN="$(ECO1_RUN)" || status=1; \
	$(MAKE) -o lane -o top eco1-pinlist || status=1; \
	exit $$status

# The pin list's header names the DEF that it was read from, which for the
# ECO chip lies in the ECO's folder. The ECO's list must equal the committed
# one word for word, that path aside; the negative run changes one figure
# of the committed list and must fail.
ECO1_PINLIST_REF ?= doc/pinlist.rst
eco1_pinlist_words = tr -s ' \n' '  ' < $(1) | sed 's|([^()]*6_final\.def)|(DEF)|'

eco1-pinlist:
	mkdir -p $(ECO1)/pinlist
	$(PINLIST) --def $(ECO1_RESULTS)/6_final.def --out $(ECO1)/pinlist/pinlist.rst
	$(call eco1_pinlist_words,$(ECO1_PINLIST_REF)) > $(ECO1)/pinlist/reference.words
	$(call eco1_pinlist_words,$(ECO1)/pinlist/pinlist.rst) > $(ECO1)/pinlist/eco1.words
	@if cmp -s $(ECO1)/pinlist/reference.words $(ECO1)/pinlist/eco1.words; then \
	    echo "eco1-pinlist: PASS, the ECO chip's pin list equals $(ECO1_PINLIST_REF) but for the DEF's path"; \
	else \
	    diff -u $(ECO1_PINLIST_REF) $(ECO1)/pinlist/pinlist.rst; \
	    echo "eco1-pinlist: FAIL, the ECO chip's pin list differs from $(ECO1_PINLIST_REF)"; exit 1; \
	fi

eco1-pinlist-negative:
	mkdir -p $(ECO1)/pinlist
	sed 's/The die is 2,737 x 2,931 um/The die is 2,737 x 2,932 um/' doc/pinlist.rst > $(ECO1)/pinlist/bad_reference.rst
	! cmp -s doc/pinlist.rst $(ECO1)/pinlist/bad_reference.rst
	$(EXPECT) $(ECO1)/pinlist/negative.log "eco1-pinlist: FAIL" \
	    $(MAKE) -o lane -o top eco1-pinlist ECO1_PINLIST_REF=$(ECO1)/pinlist/bad_reference.rst

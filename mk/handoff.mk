# ============================================================================
# handoff.mk : hand-off views of both levels and their read-back
# ============================================================================

HANDOFF_OUT     ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF_OUT).work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
LANE_GDS        ?= $(LANE_RESULTS)/6_final.gds

HANDOFF_LEVELS  := frd_lane tamarin_frd
HANDOFF_MODES   := func_a func_b shift
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# Read-back tolerances, in ns. The netlists, parasitics and constraints
# must give sign-off's slack at every endpoint. The lane's views are written
# from sign-off's extraction, while the chip's sign-off read views from the
# flow's, whose lane pin capacitance is about 9% lower. That moves the
# chip's clock tree and the paths through lane pins by up to 0.2 ns. The
# chip's view must give its netlist's slack through every port, where
# output hold reads up to 0.03 ns high, because a Liberty arc holds one
# delay for the early and the late path.
NETLIST_TOLERANCE_NS ?= 0.005
LANE_TOLERANCE_NS    ?= 0.2
VIEW_TOLERANCE_NS    ?= 0.05

.PHONY: handoff handoff-check handoff-check-negative

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_LOGS = $(HANDOFF_WORK)/logs

handoff:
	@test -n "$(HANDOFF_OUT)" -a -n "$(HANDOFF_WORK)" || { echo "handoff: HANDOFF_OUT is empty"; exit 1; }
	rm -rf $(addprefix $(HANDOFF_OUT)/,gds lef lib verilog spef sdc MANIFEST.csv READBACK.txt) \
	    $(HANDOFF_LOGS) $(HANDOFF_WORK)/reference
	mkdir -p $(addprefix $(HANDOFF_OUT)/,gds lef lib spef sdc) $(HANDOFF_LOGS) $(HANDOFF_WORK)/reference

	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_OUT)/gds/tamarin_frd.gds
	cp $(LANE_GDS) $(HANDOFF_OUT)/gds/frd_lane.gds
	cp $(LANE_VIEWS)/frd_lane.lef $(HANDOFF_OUT)/lef/frd_lane.lef

	LEVEL=frd_lane ODB=$(LANE_RESULTS)/6_final.odb OUT=$(HANDOFF_OUT) \
	    openroad -no_init -exit flow/handoff/layout_views.tcl > $(HANDOFF_LOGS)/frd_lane_layout.log 2>&1
	LEVEL=tamarin_frd ODB=$(TOP_RESULTS)/6_final.odb OUT=$(HANDOFF_OUT) LEF=$(HANDOFF_OUT)/lef/tamarin_frd.lef \
	    openroad -no_init -exit flow/handoff/layout_views.tcl > $(HANDOFF_LOGS)/tamarin_frd_layout.log 2>&1

	for level in $(HANDOFF_LEVELS); do \
	    for mode in $(HANDOFF_MODES); do \
	        cp sdc/$${level}_$$mode.sdc $(HANDOFF_OUT)/sdc/ || exit 1; \
	    done; \
	    for corner in $(HANDOFF_CORNERS); do \
	        cp $(HANDOFF_SIGNOFF)/$$level/parasitics/$${corner#*:}.spef \
	            $(HANDOFF_OUT)/spef/$${level}_$${corner#*:}.spef || exit 1; \
	    done; \
	done

	# One corner a session, because with several loaded the fast view takes
	# the slow clock-to-output
	for level in $(HANDOFF_LEVELS); do \
	    for mode in $(HANDOFF_MODES); do \
	        for corner in $(HANDOFF_CORNERS); do \
	            short=$${corner%:*}; full=$${corner#*:}; name=$${level}_$${mode}_$$full; \
	            LEVEL=$$level MODE=$$mode CORNER=$$short SDC=sdc/$${level}_$$mode.sdc \
	            NETLIST=$(HANDOFF_SIGNOFF)/$$level/layout/final.v \
	            SPEF=$(HANDOFF_SIGNOFF)/$$level/parasitics/$$full.spef \
	            LANE_LEF=$(LANE_VIEWS)/frd_lane.lef LANE_LIB=$(LANE_VIEWS)/frd_lane_$$short.lib \
	            OUTPUT=$(HANDOFF_OUT)/lib/$$name.lib REFERENCE=$(HANDOFF_WORK)/reference/$$name.tsv \
	            openroad -no_init -exit flow/handoff/timing_model.tcl > $(HANDOFF_LOGS)/$$name.log 2>&1 \
	                || { echo "handoff: $$name failed, see $(HANDOFF_LOGS)/$$name.log"; exit 1; }; \
	        done; \
	    done; \
	done

	BUILD_DIR=$(BUILD) python3 flow/handoff/manifest.py --out $(HANDOFF_OUT) --signoff $(HANDOFF_SIGNOFF) \
	    --lane-results $(LANE_RESULTS) --top-results $(TOP_RESULTS) --lane-gds $(LANE_GDS) --lane-views $(LANE_VIEWS)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

HANDOFF_CHECK = HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) LANE_VIEWS=$(LANE_VIEWS) \
                NETLIST_TOLERANCE_NS=$(NETLIST_TOLERANCE_NS) LANE_TOLERANCE_NS=$(LANE_TOLERANCE_NS) \
                VIEW_TOLERANCE_NS=$(VIEW_TOLERANCE_NS)

handoff-check:
	$(HANDOFF_CHECK) flow/handoff/check.sh $(HANDOFF_OUT)

# The check is seen to fail on damaged copies of a view: the chip's LEF
# with a wrong outline, and the chip's plan A slow Liberty with its hold
# arcs turned into setup arcs. Every other file is a link to the good one.
HANDOFF_NEGATIVE = $(HANDOFF_WORK)/negative

# $(call damaged_handoff,CASE,FILE)
damaged_handoff = rm -rf $(HANDOFF_NEGATIVE)/$(1) && mkdir -p $(HANDOFF_NEGATIVE)/$(1) \
                  && cp -rs $(abspath $(HANDOFF_OUT))/. $(HANDOFF_NEGATIVE)/$(1)/ \
                  && rm $(HANDOFF_NEGATIVE)/$(1)/$(2) \
                  && sed -f tests/cases/$(1).sed $(HANDOFF_OUT)/$(2) > $(HANDOFF_NEGATIVE)/$(1)/$(2)

handoff-check-negative:
	@test -f $(HANDOFF_OUT)/MANIFEST.csv || { echo "handoff-check-negative: run make handoff first"; exit 1; }
	$(call damaged_handoff,handoff_lef_outline,lef/tamarin_frd.lef)
	$(EXPECT) $(HANDOFF_NEGATIVE)/handoff_lef_outline.log "FAIL lef/tamarin_frd.lef outline" \
	    env $(HANDOFF_CHECK) PARTS=files flow/handoff/check.sh $(HANDOFF_NEGATIVE)/handoff_lef_outline
	$(call damaged_handoff,handoff_hold_arcs,lib/tamarin_frd_func_a_slow_1p08V_125C.lib)
	$(EXPECT) $(HANDOFF_NEGATIVE)/handoff_hold_arcs.log "tamarin_frd.lib func_a slow FAIL rx_data" \
	    env $(HANDOFF_CHECK) PARTS=chip CASES=func_a:slow flow/handoff/check.sh $(HANDOFF_NEGATIVE)/handoff_hold_arcs

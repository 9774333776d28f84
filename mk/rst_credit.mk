# ============================================================================
# rst_credit.mk : rst_n credit of the lane pins against the flow
# ============================================================================

RST_CREDIT_TOP      ?= $(BUILD)/signoff/tamarin_frd
RST_CREDIT_LANE     ?= $(BUILD)/signoff/frd_lane
RST_CREDIT_VIEW     ?= $(LANE_VIEWS)/frd_lane_slow.lib
RST_CREDIT_OUT      ?= $(BUILD)/reports/rst_credit.txt
RST_CREDIT_NEGATIVE ?= $(NEGATIVE)/rst_credit
RST_CREDIT_DAMAGE   := tests/cases/rst_credit_view_arc.sed

# $(call rst_credit_run,LANE_VIEW)
rst_credit_run = TOP_NETLIST=$(RST_CREDIT_TOP)/layout/final.v \
                 TOP_SPEF=$(RST_CREDIT_TOP)/parasitics/slow_1p08V_125C.spef \
                 LANE_NETLIST=$(RST_CREDIT_LANE)/layout/final.v \
                 LANE_SPEF=$(RST_CREDIT_LANE)/parasitics/slow_1p08V_125C.spef \
                 LANE_VIEW=$(1) sta -no_init -exit flow/reports/rst_credit.tcl

.PHONY: rst-credit rst-credit-negative

# Flat and view slack of rst_n through each lane pin in shift at the slow
# corner, on a finished build
rst-credit:
	mkdir -p $(dir $(RST_CREDIT_OUT))
	env $(call rst_credit_run,$(RST_CREDIT_VIEW)) > $(RST_CREDIT_OUT).part 2>&1 \
	    || { cat $(RST_CREDIT_OUT).part; exit 1; }
	mv $(RST_CREDIT_OUT).part $(RST_CREDIT_OUT)
	cat $(RST_CREDIT_OUT)

# With the view's rst_n setup arc at zero the view reads about 1.4 ns more
# slack, while the flow's credit, read from the clock insertion, stays put.
rst-credit-negative:
	rm -rf $(RST_CREDIT_NEGATIVE) && mkdir -p $(RST_CREDIT_NEGATIVE)
	sed -f $(RST_CREDIT_DAMAGE) $(RST_CREDIT_VIEW) > $(RST_CREDIT_NEGATIVE)/frd_lane_slow.lib
	! cmp -s $(RST_CREDIT_VIEW) $(RST_CREDIT_NEGATIVE)/frd_lane_slow.lib
	$(EXPECT) $(RST_CREDIT_NEGATIVE)/rst_credit.log "u_lane1 needs .* the flow credits" \
	    env $(call rst_credit_run,$(RST_CREDIT_NEGATIVE)/frd_lane_slow.lib)

# ============================================================================
# layout_checks.mk : strict antenna and recommended DRC on the GDS
# ============================================================================

LAYOUT_GDS      ?= $(TOP_RESULTS)/6_final.gds
LAYOUT_TOP      ?= tamarin_frd
LAYOUT_OUT      ?= $(BUILD)/layout_checks
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
LAYOUT_NEGATIVE  = $(LAYOUT_OUT)/negative
LAYOUT_FAULTS    = $(LAYOUT_NEGATIVE)/faults

.PHONY: antenna-strict antenna-strict-negative drc-recommended drc-recommended-negative layout-faults

# The flat chip with the lanes and SRAMs inside, as streamed with its fill.
# The strict antenna run takes about 7 minutes on the chip with four threads.
antenna-strict:
	flow/common/antenna_strict.sh $(LAYOUT_OUT)/antenna_strict $(LAYOUT_GDS) $(LAYOUT_TOP)

drc-recommended:
	flow/common/drc_recommended.sh $(LAYOUT_OUT)/drc_recommended $(LAYOUT_GDS) $(LAYOUT_TOP)

# ----------------------------------------------------------------------------
# Negatives
# ----------------------------------------------------------------------------

# Each GDS holds one fault and is written from the kit's cell library at
# run time
layout-faults:
	rm -rf $(LAYOUT_FAULTS)
	$(LAYOUT_PYTHON) tests/cases/layout_faults.py $(LAYOUT_FAULTS)

antenna-strict-negative: layout-faults
	$(EXPECT) $(LAYOUT_NEGATIVE)/antenna_strict.log "antenna-strict: FAIL ([1-9][0-9]* markers" \
	    flow/common/antenna_strict.sh $(LAYOUT_NEGATIVE)/antenna_strict $(LAYOUT_FAULTS)/antenna_fault.gds antenna_fault
	grep -q "Ant.b_Metal2 .* ratio" $(LAYOUT_NEGATIVE)/antenna_strict.log

drc-recommended-negative: layout-faults
	$(EXPECT) $(LAYOUT_NEGATIVE)/drc_recommended.log "drc-recommended: FAIL ([0-9]* markers: TM2.bR [1-9]" \
	    flow/common/drc_recommended.sh $(LAYOUT_NEGATIVE)/drc_recommended $(LAYOUT_FAULTS)/topmetal2_fault.gds topmetal2_fault

# ============================================================================
# hold_classes.mk : lane fast-corner hold by path class
# ============================================================================

HOLD_RUN      ?= $(BUILD)/signoff/frd_lane
HOLD_OUT      ?= $(BUILD)/reports/hold_classes.txt
HOLD_NEGATIVE ?= $(NEGATIVE)/hold_classes
HOLD_DAMAGE   := tests/cases/hold_classes_tone_false_path.sed
HOLD_SESSION  := timing/func_a/fast_1p32V_m40C

.PHONY: hold-classes hold-classes-negative

# Every mode of a finished lane sign-off, one session each
hold-classes:
	mkdir -p $(dir $(HOLD_OUT))
	env HOLD_RUN=$(HOLD_RUN) openroad -no_init -exit flow/reports/hold_classes.tcl > $(HOLD_OUT).part 2>&1 \
	    || { cat $(HOLD_OUT).part; exit 1; }
	mv $(HOLD_OUT).part $(HOLD_OUT)
	cat $(HOLD_OUT)

# The check must fail on a copy of func_a's fast session whose constraints
# take the tone outputs out of hold. The false path is a damaged input only.
hold-classes-negative:
	rm -rf $(HOLD_NEGATIVE) && mkdir -p $(HOLD_NEGATIVE)/$(HOLD_SESSION)
	cp $(HOLD_RUN)/$(HOLD_SESSION)/sta.tcl $(HOLD_RUN)/$(HOLD_SESSION)/sta.tsv $(HOLD_NEGATIVE)/$(HOLD_SESSION)/
	sed -f $(HOLD_DAMAGE) $(HOLD_RUN)/$(HOLD_SESSION)/effective.sdc > $(HOLD_NEGATIVE)/$(HOLD_SESSION)/effective.sdc
	! cmp -s $(HOLD_RUN)/$(HOLD_SESSION)/effective.sdc $(HOLD_NEGATIVE)/$(HOLD_SESSION)/effective.sdc
	$(EXPECT) $(HOLD_NEGATIVE)/hold_classes.log "class 'register to tone_\*' is empty" \
	    env HOLD_RUN=$(HOLD_NEGATIVE) HOLD_MODES=func_a openroad -no_init -exit flow/reports/hold_classes.tcl

# ============================================================================
# pinlist.mk : chip pin list from the final layout
# ============================================================================

PINLIST_OUT ?= $(BUILD)/pinlist
PINLIST_DEF ?= $(TOP_RESULTS)/6_final.def
PINLIST_RUN ?= run s23 of 1461693
PINLIST      = BUILD_DIR=$(BUILD) python3 flow/pinlist/pinlist.py --sdc-dir sdc --doc-dir doc --run "$(PINLIST_RUN)"

.PHONY: pinlist pinlist-negative

# The committed pin list must be what the script writes from the layout now
pinlist:
	mkdir -p $(PINLIST_OUT)
	$(PINLIST) --def $(PINLIST_DEF) --out $(PINLIST_OUT)/pinlist.rst
	diff -u doc/pinlist.rst $(PINLIST_OUT)/pinlist.rst

# The pin list fails on a ring with one pad moved to the wrong edge and one
# pad taken out
pinlist-negative:
	mkdir -p $(PINLIST_OUT)
	sed -f tests/cases/pinlist_moved_pad.sed $(PINLIST_DEF) > $(PINLIST_OUT)/moved_pad.def
	$(EXPECT) $(PINLIST_OUT)/moved_pad.log "FAIL tx_clk: pad on the west edge" \
	    $(PINLIST) --def $(PINLIST_OUT)/moved_pad.def --out $(PINLIST_OUT)/moved_pad.rst
	grep -q "FAIL rx_ramp: pad missing" $(PINLIST_OUT)/moved_pad.log

# ============================================================================
# switch_record.mk : run record of the plan-switch netlist simulation
# ============================================================================

# own-checks runs sim-switch on the final databases into $(BUILD)/sim_final.
# The record names the run and commit that made them, for example
#   make switch-record SWITCH_RUN="make signoff of run s17" SWITCH_COMMIT=6e9a63b
SWITCH_SIM    ?= $(BUILD)/sim_final/switch
SWITCH_RECORD ?= runs/tamarin_frd_switch.rst
SWITCH_RUN    ?=
SWITCH_COMMIT ?=

.PHONY: switch-record switch-record-negative

switch-record:
	@test -n "$(SWITCH_RUN)" -a -n "$(SWITCH_COMMIT)" || { echo "switch-record: set SWITCH_RUN and SWITCH_COMMIT"; exit 1; }
	python3 sim/switch_record.py $(SWITCH_SIM) --run "$(SWITCH_RUN)" --commit "$(SWITCH_COMMIT)" > $(SWITCH_RECORD).part
	mv $(SWITCH_RECORD).part $(SWITCH_RECORD)

# The record is seen to fail on a seed's log with one switch line removed
SWITCH_BAD = $(NEGATIVE)/switch_record

switch-record-negative:
	rm -rf $(SWITCH_BAD) && mkdir -p $(SWITCH_BAD)
	cp $(SWITCH_SIM)/design.txt $(SWITCH_SIM)/figures.txt $(SWITCH_SIM)/switch_seed*.log $(SWITCH_BAD)/
	sed -i -f tests/cases/switch_record_lost_line.sed $(SWITCH_BAD)/switch_seed1.log
	$(EXPECT) $(SWITCH_BAD).log "19 switch lines for 20 switches" \
	    python3 sim/switch_record.py $(SWITCH_BAD) --run negative --commit none

# rtl/lane/frd_slot_sched.sv, lane mutant 0: every host read of sel 1 or 2
# also strobes a read of the tone SRAM at the host's word.
293s/host_issue && host_sel_held == 2'd0 && !host_we_held/host_issue \&\& 1'b1 \&\& !host_we_held/

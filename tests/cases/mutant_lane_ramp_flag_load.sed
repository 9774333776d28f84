# rtl/lane/frd_slot_sched.sv, lane mutant 109: ramp loads at every edge of
# the sample clock, chan still only with smp_valid.
160s/^            ramp <= smp_ramp;$/        end\
        if (1'b1) begin\
            ramp <= smp_ramp;/

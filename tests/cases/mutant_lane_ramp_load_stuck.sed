# rtl/lane/frd_ramp_phase.sv, lane mutant 111: the ramp cosine and sine load
# in every cycle.
99s/if (load) begin/if (1'b1) begin/

# rtl/lane/frd_ramp_phase.sv, lane mutant 10: the ramp cosine and sine load
# in every cycle except the sample's load cycle.
99s/if (load) begin/if (!load) begin/

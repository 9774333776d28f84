# rtl/lane/frd_lane.sv, top mutant 98: the ramp phase advance is no longer
# limited to channel 0, so it is asserted for every sample. The draw took it
# in u_lane0, and the copy changes it in all four lanes.
190s/\.advance      (age\[1\] && chan == 7'd0),/.advance      (age[1] \&\& 1'b1),/

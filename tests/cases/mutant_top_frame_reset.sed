# rtl/lane/frd_ramp_phase.sv, top mutant 111: the reset term of the frame gate
# enable is inverted, so the gate is closed in reset and open in every cycle
# out of it. The draw took it in u_lane3, and the copy changes it in all four
# lanes.
68s/assign frame_enable = gate_frame | ~rst_n;/assign frame_enable = gate_frame | rst_n;/

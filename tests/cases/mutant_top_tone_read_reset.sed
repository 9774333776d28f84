# rtl/lane/frd_slot_sched.sv, top mutant 107: host_tone_read loses its reset
# and takes its next value at every clock edge, in reset too. The draw took
# it in u_lane2, and the copy changes it in all four lanes.
265d
293d
/^    \/\/ Read data$/i\
    always_ff @(posedge clk) begin\
        host_tone_read <= host_issue && host_sel_held == 2'd0 && !host_we_held;\
    end\


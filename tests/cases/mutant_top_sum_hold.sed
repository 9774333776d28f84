# rtl/lane/frd_projection.sv, top mutant 14: bit 7 of sum_c is set to 1 at
# every edge of the sums clock without sums_valid, instead of held. The draw
# took it in u_lane3, and the copy changes it in all four lanes.
/^        if (sums_valid) begin$/,/^        end$/s/^        end$/        end else begin\
            sum_c[7] <= 1'b1;\
        end/

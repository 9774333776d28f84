# frd_merge's lane-order checks judge every cycle again, reset included, so
# they see the lanes' power-up strobes at the first core clock edge.
s/^        if (rst_n) begin$/        begin/

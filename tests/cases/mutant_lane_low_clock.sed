# rtl/lane/frd_projection.sv, lane mutant 6: the clock of u_gate_low is
# inverted where the gate is placed, so low loads on the falling edge.
/^        frd_clkgate u_gate_low ($/,/^        );$/s/^            \.clk         (clk),$/            .clk         (~clk),/

# Hold uncertainty of 2 ns in func_a, which no path of the chip meets
s/^set_clock_uncertainty -hold  0\.05 \[all_clocks\]/set_clock_uncertainty -hold  2.00 [all_clocks]/

# One extra coefficient SRAM edge in state 111 over the whole run
/\.u_lane0\.u_sram_coef\.u_macro\.u_count_a|[^|]*|A|run|/ s/|0$/|1/

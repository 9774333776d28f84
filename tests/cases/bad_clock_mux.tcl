# ============================================================================
# bad_clock_mux.tcl : func_a constraints with the gate enables held
# ============================================================================

# The plan's first form of the mux case analysis: constants on the two gate
# enables, which remove both enable-to-gate checks.
source sdc/tamarin_frd_func_a.sdc
set_case_analysis 1 [get_pins u_clkmux.u_gate_a.u_cell/GATE]
set_case_analysis 0 [get_pins u_clkmux.u_gate_b.u_cell/GATE]

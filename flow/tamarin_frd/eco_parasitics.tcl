# ============================================================================
# eco_parasitics.tcl : parasitics of the routed chip for its ECO rounds
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Extraction drops the router's patches from the wires in memory, so this
# session writes parasitics and never the database. The constraints are
# the flow's; no timing is read here.
load_design $::env(TOP_ECO_ODB) 5_route.sdc

# The kit's extraction rules are nominal. As for the lane (frd_lane
# eco_parasitics.tcl), the capacitance is taken 1.12 times at the slow
# corner and 0.88 times at the fast one, and adjust_rc is set back to 1
# before each extraction, since it scales by its factor over the last one.
define_process_corner -ext_model_index 0 X
set stem $::env(RESULTS_DIR)/$::env(TOP_ECO_STEM)
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1 -cc_factor 1 -gndc_factor 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef ${stem}_$corner.spef
}
utl::report "ECO parasitics written to ${stem}_*.spef"

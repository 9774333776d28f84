# ============================================================================
# scan.tcl : scan registers of the top's own logic
# ============================================================================

# The swap must come before the power grid, because scan_replace fails on a
# database that already holds the grid. Chains are stitched after placement.
scan_replace

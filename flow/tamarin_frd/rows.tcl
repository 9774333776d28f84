# ============================================================================
# rows.tcl : standard cell rows cut around the lanes
# ============================================================================

# Rows end a halo away from every lane, so no cell sits against a lane edge.
cut_rows -halo_width_x $::env(TOP_LANE_HALO) -halo_width_y $::env(TOP_LANE_HALO)

# =============================================================================
# detail_place.tcl : supply connections of placement's new cells
# =============================================================================

# Buffers from placement and repair arrive without supply connections, and
# the placed lane is read by the checks and the views before any later stage
# connects them.
global_connect

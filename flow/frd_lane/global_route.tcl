# =============================================================================
# global_route.tcl : per-layer capacity for global routing
# =============================================================================

# Every wire between the band and the logic below the SRAM column runs down
# one of the 60 um channels beside it on Metal2 and Metal4, and leaves the
# band through its ends on Metal3 and Metal5. Metal4 and Metal5 give up 0.15
# of their tracks, as for a block at size. Metal2 and Metal3 keep the 0.3 of
# placement: with 0.65 and 0.5 the band's east mouth overflowed (216, GRT-0116),
# and with 0.3 on Metal4 eleven band nets found no channel and crossed a macro.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Slew and capacitance are repaired a fifth inside their limits from here on,
# so that the cells that later repairs and antenna diodes add keep within
# them. Placement repairs to the limits themselves.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20


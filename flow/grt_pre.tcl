# ============================================================================
# grt_pre.tcl : global-route capacity and repair margin
# ============================================================================

# A rebuild from an empty build folder ended with 74 of its 76 overflows on
# M6 at the platform's 25% reduction (run clean_1), so M6 keeps more of
# its tracks. It is set here and not at floorplan, so that placement is
# left as it was.
set_global_routing_layer_adjustment M6 0.15

# Sign-off found 27 to 28 pins a corner over the 320 ps slew limit after
# detailed routing (up to 381 ps, run clean_2), on nets that the repair at
# global route had left within it. The repair here keeps 15% in hand.
set ::env(SLEW_MARGIN) 15

# ------------------------------------------------------------------
# pre_global_route.tcl   setup-only repair after global routing
# ------------------------------------------------------------------
# The flow's repair after global routing takes no iteration limit of its
# own. Where an endpoint is out of reach it goes round for hours, so setup
# repair gets the same cap as after the tree. Hold is repaired after the
# tree only: after global routing it went over 1,000 iterations (run 06)
# and 2,000 (run 05) adding buffers without moving the total hold slack.
if {[info commands ::lce_repair_timing_uncapped] eq ""} {
    rename ::repair_timing_helper ::lce_repair_timing_uncapped
    proc ::repair_timing_helper {args} {
        ::lce_repair_timing_uncapped -setup -max_iterations 600 {*}$args \
            -setup_margin $::env(LCE_SETUP_MARGIN)
    }
}

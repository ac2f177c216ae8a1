# ------------------------------------------------------------------
# pre_global_route.tcl   repair cap after global routing
# ------------------------------------------------------------------
# The flow's repair after global routing takes no iteration limit of its
# own. Where an endpoint is out of reach it goes round for hours, so it gets
# the same cap as the repair after the tree.
if {[info commands ::lce_repair_timing_uncapped] eq ""} {
    rename ::repair_timing_helper ::lce_repair_timing_uncapped
    proc ::repair_timing_helper {args} {
        ::lce_repair_timing_uncapped -max_iterations 600 {*}$args
    }
}

# ------------------------------------------------------------------
# route_passes.tcl   detailed-routing schedule with wide first tiles
# ------------------------------------------------------------------
# The router keeps every finished tile of a pass, with all the shapes
# within 2 um of it, until one of its four checkerboard groups is done,
# and a group of 7-gcell tiles covers the whole block with those margins.
# Run 11's first pass so grew to 42 GB and its second to 47.7 GB. With
# 14-gcell tiles the first pass grew by 4.1 GB to a tenth of the block,
# against 9.3 GB with the router's 7 (run 17, on run 11's global route).
# The first two passes that route every net therefore get wider tiles.
# A third pass that routes every net is left out. On 14-gcell tiles it had
# done a fifth of the block in 56 minutes in run 20 (31 GB); on the
# router's 7-gcell tiles (run 22) it took 86 minutes for 7,762 -> 6,386
# markers and grew from 25.8 GB to 42.2 GB, above what a 48 GB machine
# leaves for anything else. The first pass that reroutes only near
# markers then took 6,386 -> 4,764 over its first 30% in about 15
# minutes, and in run 10 the same pass took 6,766 -> 181 in 17 minutes.
# So after two every-net passes the router's own schedule follows, which
# reroutes only tiles with markers. In run 23 its passes took 40, 6 and
# 0.3 minutes for 7,762 -> 306 -> 3 -> 0 markers, with the same 42.2 GB
# peak as the every-net pass, and the whole stage 2 h 23 min on 14 threads. The router widens those later tiles
# where a batch is congested, and run through this schedule it does not.
#
# Sourced after detailed_route -single_step_dr, which stops after track
# assignment.

# size offset maze_iterations drc_cost marker_cost fixed_shape_cost decay ripup follow_guide
# ripup: 0 markers, 1 every net, 2 near markers, 3 nets without wire
# The router's schedule from its fourth pass on.
set ::lce_route_schedule [list \
    {7  0  8    8  32   16 0.950 0 0} {7 -1  8    8  32   16 0.950 0 0} \
    {7 -2  8    8  32   16 0.950 0 0} {7 -3  8    8  32   16 0.950 0 0} \
    {7 -4  8    8  32   16 0.950 0 0} {7 -5  8    8  32   16 0.950 0 0} \
    {7 -6  8    8  32   16 0.950 0 0} {7  0  8   16  32   24 0.950 0 0} \
    {7 -1  8   16  32   24 0.950 0 0} {7 -2  8   16  32   24 0.950 0 0} \
    {7 -3  8   16  32   24 0.950 0 0} {7 -4  8   16  32   24 0.950 0 0} \
    {7 -5  8   16  32   32 0.950 0 0} {7 -6  8   16  32   32 0.950 0 0} \
    {7 -3  8    8  32   32 0.950 1 0} {7  0  8   32  32   32 0.950 0 0} \
    {7 -1  8   32  32   32 0.950 0 0} {7 -2  8   32  32   80 0.950 0 0} \
    {7 -3  8   32  32   80 0.950 0 0} {7 -4  8   32  32   80 0.950 0 0} \
    {7 -5  8    8  32   80 0.950 2 0} {7 -6  8   32  32   80 0.950 0 0} \
    {5 -2  8    8  32   80 0.950 1 0} {7  0  8   64  64   80 0.950 0 0} \
    {7 -1  8   64  64   80 0.950 0 0} {7 -2  8   64  64   80 0.950 0 0} \
    {7 -3  8   64  64   80 0.950 0 0} {7 -4  8    8  32  400 0.950 2 0} \
    {7 -5  8   64  64  400 0.950 0 0} {7 -6  8   64  64  400 0.950 0 0} \
    {3 -1  8    8  32  400 0.950 1 0} {7  0  8  128 128  400 0.950 0 0} \
    {7 -1  8  128 128  400 0.950 0 0} {7 -2  8  128 128  400 0.950 0 0} \
    {7 -3  8    8  32  400 0.950 2 0} {7 -4  8  128 128  400 0.950 0 0} \
    {7 -5  8  128 128  400 0.950 0 0} {7 -6  8  128 128  800 0.990 0 0} \
    {3 -2  8    8  32  800 0.990 1 0} {7  0 16  128 128  800 0.990 0 0} \
    {7 -1 16  128 128  800 0.990 0 0} {7 -2 16    8  32  800 0.990 2 0} \
    {7 -3 16  128 128  800 0.990 0 0} {7 -4 16  128 128  800 0.990 0 0} \
    {7 -5 16  128 128  800 0.990 0 0} {7 -6 16  128 128  800 0.990 0 0} \
    {3  0  8    8  32  800 0.990 1 0} {7  0 32  256 256  800 0.999 0 0} \
    {7 -1 32    8  32  800 0.999 2 0} {7 -2 32  256 256  800 0.999 0 0} \
    {7 -3 32  256 256  800 0.999 0 0} {7 -4 32  256 256  800 0.999 0 0} \
    {7 -5 32  256 256  800 0.999 0 0} {7 -6 32  256 256  800 0.999 0 0} \
    {3 -1  8    8  32  800 0.999 1 0} {7  0 64    8  32  800 0.999 2 0} \
    {7 -1 64  512 512  800 0.999 0 0} {7 -2 64  512 512  800 0.999 0 0} \
    {7 -3 64  512 512  800 0.999 0 0} {7 -4 64  512 512  800 0.999 0 0} \
    {7 -5 64  512 512  800 0.999 0 0} {7 -6 64  512 512  800 0.999 0 0}]

# Runs the two passes that route every net on tiles of the given size,
# then the schedule, until no marker is left or for at most the given
# number of passes. On a routed block those two passes take ripup 3, so
# that they route only the nets without a wire.
# every_net_passes (1 or 2) takes the first or both of the wide passes.
proc lce_route_passes {tile every_net_ripup {limit 65} {every_net_passes 2}} {
    set wide [list \
        [list $tile 0                       3 8 0 8 0.950 $every_net_ripup 1] \
        [list $tile [expr {-2 * $tile / 7}] 3 8 8 8 0.950 $every_net_ripup 1]]
    set passes [list {*}[lrange $wide 0 [expr {$every_net_passes - 1}]] {*}$::lce_route_schedule]
    set pass 0
    foreach step [lrange $passes 0 [expr {$limit - 1}]] {
        drt::step_dr {*}$step
        incr pass
        if {[drt::detailed_route_num_drvs] == 0} {
            break
        }
    }
    drt::step_end
    puts "route passes: $pass passes, [drt::detailed_route_num_drvs] markers"
}

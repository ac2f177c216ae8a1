# ------------------------------------------------------------------
# route_probe.tcl   first detailed-routing pass on a database copy
# ------------------------------------------------------------------
# Run by scripts/route_probe.sh, which watches memory and stops the
# session. The pass runs through the router's single-step interface so
# that the tile size is the only setting that differs from the router's
# own first pass (7 gcells, offset 0, 3 maze iterations, ripup of all
# nets, guides followed).
set_thread_count $::env(PROBE_THREADS)
read_db $::env(PROBE_ODB)

set tile $::env(PROBE_TILE)
puts "probe: $::env(PROBE_THREADS) threads, tiles of $tile gcells"

# PROBE_PIN_ACCESS=1 runs the router's pin access, as the flow's detailed
# routing does, for a database from global routing.
set pin_access [list -no_pin_access]
if {[info exists ::env(PROBE_PIN_ACCESS)] && $::env(PROBE_PIN_ACCESS)} {
    set pin_access {}
}
detailed_route {*}$pin_access -single_step_dr -verbose 1 \
    -output_drc $::env(PROBE_OUT)/drc.rpt

# size offset maze_iterations drc_cost marker_cost fixed_shape_cost decay ripup follow_guide
drt::step_dr $tile 0 3 8 0 8 0.95 1 1
drt::step_end
puts "probe: first pass ended"

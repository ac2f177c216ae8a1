# ------------------------------------------------------------------
# eco_markers.tcl   a later routing round of the buffer ECO
# ------------------------------------------------------------------
# Run by make eco, round LCE_ECO_ROUND, when the round before left markers
# and wrote 6_0_eco_round.odb (flow/eco_route.tcl): its cells are moved
# and the nets of its markers have no wire. This session routes the nets
# without a wire, then ends the round as flow/eco.tcl does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_round_in.odb 6_0_routed.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set round   $::env(LCE_ECO_ROUND)
source $::env(LCE_ROOT)/flow/eco_route.tcl

set f [open $results/6_0_eco_round.access]
set access [string trim [read $f]]
close $f
set pin_access [expr {$access eq "copied" ? "-no_pin_access" : ""}]
puts "eco round $round: pin access $access"

set_thread_count $::env(LCE_ROUTE_THREADS)
set_debug_level DRT report 1
source $::env(LCE_ROOT)/flow/route_passes.tcl
detailed_route -output_drc $reports/6_0_eco_drc.rpt -single_step_dr -verbose 1 {*}$pin_access
lce_route_passes $::env(LCE_ECO_ROUTE_TILE) 3 16 1
lce_eco_round_end $round

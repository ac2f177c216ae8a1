# ------------------------------------------------------------------
# handoff_sdc.tcl   stand-alone constraints of one mode
# ------------------------------------------------------------------
# Run through the flow's environment once for each mode (LCE_MODE), with
# both corners loaded. The mode's sign-off constraints need the sign-off
# installation to find the register nearest the mean clock arrival, so they
# are written out again resolved, with that register named.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode    $::env(LCE_MODE)
set results $::env(RESULTS_DIR)
set views   $::env(LCE_VIEWS)
file mkdir $views

read_db $results/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(LCE_ROOT)/constraints/lce_$mode.sdc

# ------------------------------------------------------------------
# figures under the sign-off constraints
# ------------------------------------------------------------------
# The read-back of the views must give the same figures from the netlist,
# the written constraints and the hand-off parasitics.
set rows {}
foreach corner $::env(CORNERS) {
    foreach check {max min} {
        set worst [sta::worst_slack -$check -corner $corner]
        set total [sta::total_negative_slack -$check -corner $corner]
        lappend rows [format {"%s %s": {"worst_ps": %.2f, "total_ps": %.2f}} $corner $check $worst $total]
    }
}
foreach check {max min} {
    lappend rows [format {"failing %s": %d} $check [sta::endpoint_violation_count $check]]
}

# mean register clock arrival, which the integration notes quote
foreach clock {clk ctl_clk tck} {
    foreach corner $::env(CORNERS) {
        lappend rows [format {"arrival %s %s": %.1f} $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
set figures [open $views/lce_$mode.figures.json w]
puts $figures "{\"mode\": \"$mode\", [join $rows {, }]}"
close $figures

# ------------------------------------------------------------------
# stand-alone constraints
# ------------------------------------------------------------------
write_sdc -no_timestamp -digits 4 $views/lce_$mode.sdc.raw

set raw [open $views/lce_$mode.sdc.raw]
set text [read $raw]
close $raw
file delete $views/lce_$mode.sdc.raw
if {[regexp -line {^\s*source\s|/opt/signoff} $text]} {
    error "handoff sdc: the written constraints of $mode still refer to another file"
}

set sdc [open $views/lce_$mode.sdc w]
puts $sdc "# lce, $mode mode: constraints resolved from the sign-off set"
puts $sdc "# Port budgets count from the named register clock pin, which is the"
puts $sdc "# register nearest the mean clock arrival of the routed tree."
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc
puts "handoff: $mode constraints in $views/lce_$mode.sdc"

# ------------------------------------------------------------------
# post_cts.tcl   SRAM clocks on the register tree, constraints, repair
# ------------------------------------------------------------------
source $::env(LCE_ROOT)/scripts/scan_domain.tcl

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# Each SRAM clock pin joins the leaf net of the nearest register that the
# same clock reaches through buffers alone, so the macro is clocked with the
# flops around it.
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [lce_driver $net]
    if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend leaves [list $x $y $net [lce_clock_source $net]]
}
foreach entry $::lce_macro_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net clock
        if {$clock ne $root} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post cts: no register leaf of $root for [[$iterm getInst] getName]"
    }
    $iterm connect $best
}
puts "post cts: [llength $::lce_macro_clocks] SRAM clock pins on register leaves"

# ------------------------------------------------------------------
# constraints against the built tree, then repair
# ------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(LCE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

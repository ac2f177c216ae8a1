# ------------------------------------------------------------------
# eco.tcl   timing repair on the routed database
# ------------------------------------------------------------------
# Run through the flow's environment (make eco) in a build folder of its
# own, which holds a copy of the routed run's 6_1_fill.odb as 6_0_routed.odb.
# It writes 6_1_fill.odb again, so the flow's final report and GDS stream
# follow unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# ------------------------------------------------------------------
# parasitics
# ------------------------------------------------------------------
# The kit has one extraction rule set, so each corner reads the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_routed.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_0_routed.spef
}

proc lce_eco_report {stage} {
    set file [open $::env(REPORTS_DIR)/6_0_eco_$stage.rpt w]
    foreach corner $::env(CORNERS) {
        set setup [sta::worst_slack -scene $corner -max]
        set hold  [sta::worst_slack -scene $corner -min]
        puts $file [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner $setup $hold]
        puts [format "eco %s: %-6s setup %8.1f ps  hold %8.1f ps" $stage $corner $setup $hold]
    }
    puts $file [format "setup tns %.1f ps  hold tns %.1f ps" [sta::total_negative_slack -max] \
                    [sta::total_negative_slack -min]]
    close $file
}
lce_eco_report before

# ------------------------------------------------------------------
# repair
# ------------------------------------------------------------------
# Existing cells are locked, so that only new and resized cells move.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

set ::lce_eco_nets [dict create]
# A synchronizer's first stage ahead of a lockup latch changes place with the
# flop before it; chains.txt is written again.
source $::env(LCE_ROOT)/scripts/scan_sync_swap.tcl
source $::env(LCE_ROOT)/flow/eco_clock.tcl

# test_mode is held by case analysis in the flow's constraints, and a held
# net gets no slew repair, yet sign-off limits its slew in every mode.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300
repair_timing -setup -max_iterations 300

# As after the tree, one hold pass leaves endpoints behind, and setup repair
# can take back some of the margin.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
set touched [dict merge $touched $::lce_eco_nets]
puts "eco: [dict size $touched] nets changed"
global_route -end_incremental

# Every signal and clock wire goes, and the whole block is routed again from
# the guides. With only the changed nets' wires destroyed, the router read
# every guide of the block and reported 1,993,845 markers at 30% of its
# first pass, past 54 GB (run 09).
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $destroyed wires destroyed"
write_db $results/6_0_eco_guided.odb

# ------------------------------------------------------------------
# detailed route, fill and supplies
# ------------------------------------------------------------------
# In run 06, 3 markers at abutting SRAM pins outlasted every iteration and
# held the router for all of the flow's 64, so the ECO stops after 16.
detailed_route -output_drc $reports/6_0_eco_drc.rpt -droute_end_iter 16 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_eco.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_0_eco.spef
}
lce_eco_report after

orfs_write_db $results/6_1_fill.odb
file copy -force $results/6_0_routed.sdc $results/6_1_fill.sdc

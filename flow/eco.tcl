# ------------------------------------------------------------------
# eco.tcl   timing repair on the routed database
# ------------------------------------------------------------------
# Run through the flow's environment (make eco) in a build folder of its
# own, which holds a copy of the routed run's 6_1_fill.odb as 6_0_routed.odb
# and of its 6_final.spef as 6_0_routed.spef. It writes 6_1_fill.odb again,
# so the flow's final report and GDS stream follow unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# ------------------------------------------------------------------
# parasitics
# ------------------------------------------------------------------
# The routed run's own extraction, read for each corner. Nets that repair
# changes are estimated from placement.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_0_routed.spef
}
est::set_parasitics_src placement

set file [open $reports/6_0_eco_before.rpt w]
foreach corner $::env(CORNERS) {
    set line [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner \
                  [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
    puts $file $line
    puts "eco before: $line"
}
close $file

# ------------------------------------------------------------------
# cells and connections before repair
# ------------------------------------------------------------------
# A cell's footprint is its master without the threshold voltage suffix:
# the LVT, RVT and SLVT cells of the kit share every pin and obstruction
# shape, so a swap between them keeps the wires valid.
proc lce_footprint {inst} {
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} base
    return [list $base [$inst getOrient] {*}[$inst getLocation]]
}

proc lce_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [lce_footprint $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [lce_net_pins $net]
    }
}

# A net is routed again when its pins changed, or when one of its cells is
# new, moved or of another footprint. Its wire goes as soon as a repair step
# has changed it, since repair may rebuffer a net along its wire where it
# has one.
set ::lce_eco_nets [dict create]
proc lce_eco_clear_wires {stage} {
    global cells_before pins_before block
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lce_net_pins $net]} {
            dict set ::lce_eco_nets $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [lce_footprint $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set ::lce_eco_nets [$net getName] $net
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $::lce_eco_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset ::lce_eco_nets $name
            continue
        }
        dict set ::lce_eco_nets $name $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco $stage: [dict size $::lce_eco_nets] nets changed, $destroyed more wires destroyed"
}

# ------------------------------------------------------------------
# repair
# ------------------------------------------------------------------
global_route -start_incremental

# The repair steps run in the order that LCE_ECO_STEPS gives: clock (the
# synchronizer swap and the clock leaf moves), slew, hold and setup. The
# full list is that of run 23; a routed run whose misses are hold on a few
# register inputs and slews takes "slew hold".
set steps $::env(LCE_ECO_STEPS)
set hold_margin $::env(LCE_ECO_HOLD_MARGIN)
foreach step $steps {
    if {$step ni {clock slew hold setup}} {
        error "eco: unknown step $step in LCE_ECO_STEPS"
    }
}
puts "eco steps: $steps, hold margin $hold_margin ps"

# SRAM inputs get the tree stage's 35 ps of hold margin (flow/post_cts.tcl).
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"]] {
    if {[get_property $pin lib_pin_name] in {clk wclk rclk}} {
        lappend sram_clock_pins $pin
    }
}

foreach step $steps {
    switch $step {
        clock {
            # A synchronizer's first stage ahead of a lockup latch changes
            # place with the flop before it; chains.txt is written again.
            source $::env(LCE_ROOT)/scripts/scan_sync_swap.tcl
            source $::env(LCE_ROOT)/flow/eco_clock.tcl
        }
        slew {
            # test_mode is held by case analysis in the flow's constraints,
            # and a held net gets no slew repair, yet sign-off limits its
            # slew in every mode. Slews that the routed wires make are
            # split first (flow/eco_slew.tcl), while every net still has
            # the routed extraction.
            unset_case_analysis [get_ports test_mode]
            source $::env(LCE_ROOT)/flow/eco_slew.tcl
            lce_split_slew_nets BUFx6f_ASAP7_75t_R
            repair_design -verbose
            set_case_analysis 0 [get_ports test_mode]
        }
        hold {
            # As after the tree, one hold pass leaves endpoints behind, and
            # setup repair can take back some of the margin.
            set_clock_uncertainty -hold 28 $sram_clock_pins
            repair_timing -hold -hold_margin $hold_margin -max_iterations 300 -verbose
            unset_clock_uncertainty -hold $sram_clock_pins
        }
        setup {
            # Removing a buffer merges the global routes of its two nets,
            # and on the routes that global_route -start_incremental builds
            # from a routed database's guides the merge stopped with
            # GRT-0703 (run 12), so setup repair removes no buffer.
            repair_timing -setup -max_iterations 300 -skip_buffer_removal -verbose
        }
    }
    lce_eco_clear_wires $step
}

set file [open $reports/6_0_eco_after.rpt w]
foreach corner $::env(CORNERS) {
    set line [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner \
                  [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
    puts $file $line
    puts "eco after repair: $line"
}
close $file

# ------------------------------------------------------------------
# legalization
# ------------------------------------------------------------------
# Cells whose footprint is unchanged are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [lce_footprint $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------
# global route of the changed nets
# ------------------------------------------------------------------
# Every other wire stays as routed.
lce_eco_clear_wires placed
set touched $::lce_eco_nets
puts "eco: [expr {[llength [$block getNets]] - [dict size $touched]}] nets keep their wires"
global_route -end_incremental

set guides 0
foreach net [$block getNets] {
    incr guides [llength [$net getGuides]]
}
puts "eco: $guides guides in the block"
set unguided 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        puts "eco: $name has no guides"
        incr unguided
    }
}
if {$unguided > 0} {
    error "eco: $unguided changed nets have no guides"
}
write_db $results/6_0_eco_guided.odb

# ------------------------------------------------------------------
# detailed route of the changed nets, fill and supplies
# ------------------------------------------------------------------
# A net with a ROUTED wire is taken as routed: while any net has one, the
# router's first three passes run in its incremental mode and route only the
# nets without a wire. Guides of the routed nets are dropped all the same, so
# that track assignment works on the changed nets alone (21,397 wires in
# place of 1,033,823 in run 12) rather than on every guide of the block.
set cleared 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
    }
}
puts "eco: guides dropped on $cleared routed nets"

# Pin access over the whole block takes 18 minutes on 6 threads, and the
# database already holds the access points of every cell that repair left
# alone. A new or swapped cell takes those of a placed cell of its master and
# orientation on the same M1 track phase (M2 tracks repeat every row), which
# is the class that pin access would give it.
set twins [dict create]
set orphans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set key [list [[$inst getMaster] getName] [$inst getOrient] [expr {[lindex [$inst getLocation] 0] % 36}]]
    if {[$inst getPinAccessIdx] >= 0} {
        if {![dict exists $twins $key]} {
            dict set twins $key $inst
        }
    } else {
        lappend orphans [list $inst $key]
    }
}
source $::env(LCE_ROOT)/flow/eco_route.tcl

set pin_access "-no_pin_access"
if {!$::env(LCE_ECO_COPY_ACCESS)} {
    set orphans {}
    set pin_access ""
    puts "eco: pin access runs in full"
}
foreach entry $orphans {
    lassign $entry inst key
    if {![lce_take_access $inst]} {
        puts "eco: no placed twin for [$inst getName] ([lindex $key 0]), pin access runs in full"
        set pin_access ""
        break
    }
}
puts "eco: access points of [llength $orphans] cells taken from placed twins"

# The first pass visits every tile of the block even when it routes only
# the changed nets, and a finished tile keeps every wire within 2 um of it
# until its checkerboard group is done, so in run 12 the pass passed 24 GB
# at a tenth of the block. The passes run with the flow's wide tiles
# (flow/route_passes.tcl), and ripup 3 routes only the nets without a wire
# in the first. The second wide pass is left out: after the first every
# net has a wire, so it routes nothing, yet it visits every tile (45 min on
# run 28). In run 06, 3 markers at abutting SRAM pins outlasted
# every pass, so the ECO stops after 16.
# The wires that stay were routed under the tree's non-default rules, and
# in an ECO session the router judged them against those rules where the
# routing stage had not: on run 28 its first pass reported 3,840 markers,
# 3,800 of them clock wires 27 nm from an M2 rail (36 nm by the rule's
# double spacing, 18 nm by the kit's). The rules come off every net that
# keeps its wire, so that the later passes reroute only near real markers
# and leave the clock as it is.
set ndr_off 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
        $net setNonDefaultRule NULL
        incr ndr_off
    }
}
puts "eco: non-default rules taken off $ndr_off routed nets"

set_thread_count $::env(LCE_ROUTE_THREADS)
set_debug_level DRT report 1
source $::env(LCE_ROOT)/flow/route_passes.tcl
detailed_route -output_drc $reports/6_0_eco_drc.rpt -single_step_dr -verbose 1 {*}$pin_access
lce_route_passes $::env(LCE_ECO_ROUTE_TILE) 3 16 1

# Markers that outlast the passes start another round in a session of its
# own (flow/eco_route.tcl, flow/eco_markers.tcl).
lce_write_eco_cells $results/6_0_eco_cells.txt
lce_eco_round_end 1

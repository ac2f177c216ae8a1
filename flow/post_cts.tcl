# ------------------------------------------------------------------
# post_cts.tcl   SRAM clocks on the register tree, constraints, repair
# ------------------------------------------------------------------
source $::env(LCE_ROOT)/scripts/scan_domain.tcl

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# Each SRAM clock pin joins the leaf net of the nearest register that the
# same clock reaches through buffers alone, so the macro is clocked with the
# flops around it. A leaf below a clock gate is never taken, since the macros
# run on the free clock.
proc lce_free_clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [lce_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set source [lce_free_clock_source $net]
    if {$source eq ""} {
        continue
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend leaves [list $x $y $net $source]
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

# Then each macro takes its clock pins off that leaf onto a buffer of its
# own beside the leaf's buffer (scripts/clock_macro_leaf.tcl).
source $::env(LCE_ROOT)/scripts/clock_macro_leaf.tcl
lce_macro_clock_buffers $::lce_macro_clocks lce_macro_clock "post cts"

# ------------------------------------------------------------------
# far sinks of clock trunk nets
# ------------------------------------------------------------------
# Port registers at a far corner of a fifth-level trunk net were clocked up
# to 73 ps after the mean in run 23 (scripts/clock_trunk_repeat.tcl). The
# SRAM clock buffers above count among the trunk's sinks.
source $::env(LCE_ROOT)/scripts/clock_trunk_repeat.tcl
lce_repeat_far_trunks $::env(LCE_TRUNK_REACH) 50.0 lce_trunk_repeat "post cts"
detailed_placement

# ------------------------------------------------------------------
# scan chains by clock leaf
# ------------------------------------------------------------------
source $::env(LCE_ROOT)/scripts/scan_reorder.tcl
detailed_placement

# ------------------------------------------------------------------
# ctl_clk against clk
# ------------------------------------------------------------------
# ctl_clk and clk are timed as one synchronous pair, but each gets a tree of
# its own, and the ctl_clk tree is far smaller. Buffers go in at the root of
# the earlier tree until the mean arrivals at the slow corner are within
# half a buffer's delay, so that the register crossings need no hold repair.
set ::clock_tree_built 1
read_sdc $::env(LCE_SDC)
estimate_parasitics -placement

# The first buffer also takes the long root wire off the port's weak driver,
# so only from the second on is the step per buffer steady. Once it is known,
# the rest go in together.
set balance_cell BUFx4_ASAP7_75t_L
set balance_early ""
set balance_last 0
set balance_count 0
set balance_added 1
for {set round 0} {$round < 8} {incr round} {
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ctl_clk slow]}]
    puts [format "post cts: clk minus ctl_clk mean arrival %.1f ps after %d buffers" $gap $balance_count]
    set early [expr {$gap > 0 ? "ctl_clk" : "clk"}]
    set step [expr {abs($balance_last - $gap) / max(1, $balance_added)}]
    if {$balance_early ne "" && ($early ne $balance_early || abs($gap) <= $step / 2.0)} {
        break
    }
    if {$balance_early eq "" && abs($gap) <= 10} {
        break
    }
    set balance_added 1
    if {$round >= 2 && $step > 1} {
        set balance_added [expr {max(1, int(abs($gap) / $step))}]
    }
    set balance_early $early
    set balance_last $gap
    set port [[ord::get_db_block] findBTerm $early]
    set box [$port getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    for {set index 0} {$index < $balance_added} {incr index} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $balance_cell \
            -location [list $x $y] \
            -buffer_name lce_balance_${early}_$balance_count \
            -net_name lce_balance_${early}_net_$balance_count
        incr balance_count
    }
    estimate_parasitics -placement
}
detailed_placement

# ------------------------------------------------------------------
# test_mode port net
# ------------------------------------------------------------------
# test_mode is held by case analysis in the flow, so repair_design leaves
# its net alone, and the port on the bottom edge drives loads near the top
# (0.491 ns of slew at SS in run 09). Buffers at the port and then every
# 100 um towards the loads' centroid take the wire instead.
set test_port [[ord::get_db_block] findBTerm test_mode]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set box [$test_port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
set load_x 0.0
set load_y 0.0
set loads [[$test_port getNet] getITerms]
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set load_x [expr {$load_x + $x / double($unit) / [llength $loads]}]
    set load_y [expr {$load_y + $y / double($unit) / [llength $loads]}]
}
set reach [expr {abs($load_x - $port_x) + abs($load_y - $port_y)}]
set stages [expr {max(1, int(ceil($reach / 100.0)))}]
set test_net [[$test_port getNet] getName]
for {set index 0} {$index < $stages} {incr index} {
    set share [expr {double($index) / $stages}]
    insert_buffer -net $test_net -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {$port_x + $share * ($load_x - $port_x)}] \
                        [expr {$port_y + $share * ($load_y - $port_y)}]] \
        -buffer_name lce_test_mode_buffer_$index -net_name lce_test_mode_net_$index
    set buffer [[lindex [[[ord::get_db_block] findNet $test_net] getITerms] 0] getInst]
    set test_net [[[$buffer findITerm Y] getNet] getName]
}
puts "post cts: $stages buffers on test_mode over [format %.0f $reach] um"
detailed_placement

# ------------------------------------------------------------------
# long clock leaves
# ------------------------------------------------------------------
# In run 10, 41 clock pins broke the 60 ps slew limit at TT after routing,
# and 6 port registers the port skew limit at SS, on leaves whose few
# registers lay far apart. Placement parasitics understate the routed leaf
# wire, so leaves are split here from 60 ps at the slow corner, below the
# 70 ps that the ECO stage takes on the routed database.
source $::env(LCE_ROOT)/scripts/clock_leaf_split.tcl
estimate_parasitics -placement
lce_split_slow_leaves 60.0 lce_leaf_split "post cts"
detailed_placement

# ------------------------------------------------------------------
# constraints against the built tree, then repair
# ------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
read_sdc $::env(LCE_SDC)
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# SRAM inputs at FF carried 223 of run 10's 248 hold misses after routing,
# by up to 22 ps, where this stage had left every endpoint at 13 ps or
# more. For the repair here the macro clock pins carry 28 ps of hold
# uncertainty, 20 ps over the 8 ps of every clock in the common
# constraints, so that SRAM inputs get 35 ps of margin. It is taken off
# again before the flow writes its constraints.
set lce_sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"]] {
    if {[get_property $pin lib_pin_name] in {clk wclk rclk}} {
        lappend lce_sram_clock_pins $pin
    }
}
puts "post cts: [llength $lce_sram_clock_pins] SRAM clock pins with 28 ps of hold uncertainty"
set_clock_uncertainty -hold 28 $lce_sram_clock_pins

# Repair stops on its own only when the worst endpoint improves; where the
# RTL leaves an endpoint out of reach, it otherwise goes round for hours.
# In run 05 the worst slack stopped moving after about 570 iterations.
repair_timing_helper -setup -max_iterations 600 -setup_margin $::env(LCE_SETUP_MARGIN)

# Hold is repaired on its own, with the kit's hold buffers (HB*xp67),
# which the platform's list of barred cells takes out with every other xp
# size. Port inputs count from the mean clock arrival with no minimum
# delay, so every input port register clocked after the mean misses hold
# at FF. In run 15 they were 3,000 of the tree stage's 4,755 hold misses
# (2,022 on e_rr_data alone, up to -56 ps), and plain buffers of about
# 12 ps each took 14,625 cells (+3.8% area) and still left -73.4 ps.
#
# An HB cell is about four times slower at SS than at FF. In run 18 two of
# them on u_west.u_store.drain_count -> u_mdata0 wdata_in added 289 ps at SS
# and left that path at -51.0 ps. The repair therefore keeps 10 ps of setup
# slack, every HB cell that still ends on a failing setup path becomes a
# plain buffer, and a second pass with plain buffers alone repairs what
# that leaves. On run 18's tree database 40 HB cells were so traded, and
# the second pass put in 175 buffers and left hold at +15.0 ps.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 10 -verbose
set_dont_use $hold_cells
source $::env(LCE_ROOT)/scripts/hold_buffer_trim.tcl
lce_trim_hold_buffers 0.0 "post cts"
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 10 -verbose
unset_clock_uncertainty -hold $lce_sram_clock_pins
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# eco_clock.tcl   clock leaf splits and port register leaves
# ------------------------------------------------------------------
# Sourced by eco.tcl with existing cells locked. Every net whose pins change
# goes into ::lce_eco_nets for rerouting.
source $::env(LCE_ROOT)/scripts/scan_domain.tcl
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc lce_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# ------------------------------------------------------------------
# long clock leaves
# ------------------------------------------------------------------
# A gated clock with a few scattered registers gets a single leaf buffer,
# and the long wire from it breaks the 60 ps clock slew limit at TT. A leaf
# with a sink over 70 ps at the slow corner has its sinks parted at the
# widest gap along the longer side, and the half away from the buffer gets
# a buffer of its own at its centroid.
set leaf_slew   70.0
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_count  0
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $leaf_slew} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[string match clknet_leaf_* [$net getName]]} {
        dict set slow_leaves [$net getName] $net
    }
}
foreach net [dict values $slow_leaves] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks [list {*}[lce_pin_xy $iterm] $iterm]
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
        continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    set low  [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]

    lassign [lce_pin_xy $driver] driver_x driver_y
    set best ""
    set best_distance -1
    foreach group [list $low $high] {
        set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
        set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
        if {$distance > $best_distance} {
            set best [list $group $cx $cy]
            set best_distance $distance
        }
    }
    lassign $best group cx cy

    set name lce_eco_leaf_$leaf_count
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $branch
    }
    $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
    $buffer setPlacementStatus PLACED
    dict set ::lce_eco_nets [$net getName] $net
    dict set ::lce_eco_nets [$branch getName] $branch
    puts [format "eco clock: %s split, %d of %d sinks %.1f um away on %s" [$net getName] \
              [llength $group] [llength $sinks] [expr {$best_distance / double($unit)}] $name]
    incr leaf_count
}
puts "eco clock: [dict size $slow_leaves] leaves over $leaf_slew ps, $leaf_count split"

# ------------------------------------------------------------------
# port registers against the mean arrival
# ------------------------------------------------------------------
# Port budgets count from the mean arrival of all clk registers, so a port
# register far from that mean takes its skew into the port's budget. Such a
# register moves to the nearest leaf of the same clock net whose registers
# arrive near the mean, and no leaf takes more than four, so that its own
# arrival stays put. The leaves of one gate carry one clock, so the function
# is unchanged.
set port_limit  0.040e-9
set leaf_window 0.015e-9
set port_reach  [expr {25.0 * $unit}]
set leaf_taken  [dict create]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set mean [dict get $clock_means slow]

set leaf_times [dict create]
set register_times [dict create]
dict for {pin corners} $clock_pins {
    if {![dict exists $corners slow]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    dict lappend leaf_times [$net getName] [dict get $corners slow]
    dict set register_times [[$iterm getInst] getName] [dict get $corners slow]
}

set port_registers [dict create]
# The clk ports are the slice's (w_) and the fabric's (e_).
foreach end [find_timing_paths -from [get_ports -filter "direction==input" {w_* e_*}] -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [[$end pin] instance]]
    if {$inst ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] $inst
    }
}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL" || ![regexp {^[we]_} [$port getName]]} {
        continue
    }
    set net [$port getNet]
    for {set hop 0} {$hop < 6} {incr hop} {
        set driver [lce_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            dict set port_registers [$inst getName] $inst
            break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
}

set moved 0
set missed 0
dict for {name inst} $port_registers {
    if {![dict exists $register_times $name]} {
        continue
    }
    set time [dict get $register_times $name]
    if {abs($time - $mean) <= $port_limit} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set current [$clock_pin getNet]
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$current getName] -> source]} {
        incr missed
        continue
    }
    lassign [lce_pin_xy $clock_pin] x y
    set best ""
    set best_distance -1
    dict for {leaf times} $leaf_times {
        if {![regexp {^clknet_leaf_[0-9]+_(.*)$} $leaf -> leaf_source] || $leaf_source ne $source} {
            continue
        }
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        if {abs($leaf_mean - $mean) > $leaf_window} {
            continue
        }
        if {[dict exists $leaf_taken $leaf] && [dict get $leaf_taken $leaf] >= 4} {
            continue
        }
        set candidate [$block findNet $leaf]
        set driver [lce_driver $candidate]
        if {$driver eq ""} {
            continue
        }
        lassign [lce_pin_xy $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance <= $port_reach && ($best eq "" || $distance < $best_distance)} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        incr missed
        puts [format "eco clock: %s at %+.1f ps from the mean, no leaf near the mean within reach" \
                  $name [expr {($time - $mean) * 1e12}]]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr leaf_taken [$best getName]
    dict set ::lce_eco_nets [$current getName] $current
    dict set ::lce_eco_nets [$best getName] $best
    puts [format "eco clock: %s at %+.1f ps from the mean, from %s to %s (%.1f um)" $name \
              [expr {($time - $mean) * 1e12}] [$current getName] [$best getName] \
              [expr {$best_distance / double($unit)}]]
    incr moved
}
puts "eco clock: [dict size $port_registers] port registers, $moved moved to a leaf near the mean, $missed left"

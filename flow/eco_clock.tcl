# ------------------------------------------------------------------
# eco_clock.tcl   clock leaf splits and port register leaves
# ------------------------------------------------------------------
# Sourced by eco.tcl with existing cells locked. Every net whose pins change
# goes into ::lce_eco_nets for rerouting.
source $::env(LCE_ROOT)/scripts/scan_domain.tcl
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

source $::env(LCE_ROOT)/scripts/clock_leaf_split.tcl

# ------------------------------------------------------------------
# long clock leaves
# ------------------------------------------------------------------
# Over 70 ps at the slow corner on the routed database.
lce_split_slow_leaves 70.0 lce_eco_leaf "eco clock"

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

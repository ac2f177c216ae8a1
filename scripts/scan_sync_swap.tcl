# ------------------------------------------------------------------
# scan_sync_swap.tcl   no synchronizer first stage ahead of a lockup latch
# ------------------------------------------------------------------
# For a database whose chains were ordered before the reorder kept such a
# flop off a run's end (run 10): sign-off's crossings check allows a
# synchronizer's first stage no load but its second stage, and a lockup
# latch's D pin is one. Each such flop changes place with the flop ahead of
# it in the same clock run, by moving load pins only, so that every scan
# segment keeps the buffers that hold repair put on it:
#   P -> S -> L   becomes   S -> P -> L, with
#   S.SI  takes the segment that fed P.SI,
#   P.SI  takes the segment that S drove into L.D,
#   L.D   takes the segment that P drove into S.SI.
# Writes chains.txt again from the database and records every net whose
# pins changed in ::lce_eco_nets when that dict exists.
source [file join [file dirname [info script]] scan_chains.tcl]

proc lce_scan_move {pin net} {
    if {[info exists ::lce_eco_nets]} {
        dict set ::lce_eco_nets [[$pin getNet] getName] [$pin getNet]
        dict set ::lce_eco_nets [$net getName] $net
    }
    $pin disconnect
    $pin connect $net
}

set rows [lce_scan_trace]
set swapped 0
foreach chain [lsort -integer [dict keys $rows]] {
    set members [dict get $rows $chain]
    for {set i 1} {$i < [llength $members] - 1} {incr i} {
        lassign [lindex $members $i] s_inst s_clock
        lassign [lindex $members [expr {$i + 1}]] l_inst
        lassign [lindex $members [expr {$i - 1}]] p_inst p_clock
        if {![string match scan_lockup_* [$l_inst getName]] || ![lce_is_first_stage $s_inst]} {
            continue
        }
        if {![string match SDFH* [[$p_inst getMaster] getName]] || $p_clock ne $s_clock
            || [lce_is_first_stage $p_inst]} {
            error "scan sync swap: [$s_inst getName] has no flop of its clock to change place with"
        }
        set s_pin [lce_scan_in_pin $s_inst]
        set p_pin [lce_scan_in_pin $p_inst]
        set l_pin [lce_scan_in_pin $l_inst]
        set into_p [$p_pin getNet]
        set into_s [$s_pin getNet]
        set into_l [$l_pin getNet]
        lce_scan_move $s_pin $into_p
        lce_scan_move $p_pin $into_l
        lce_scan_move $l_pin $into_s
        puts "scan sync swap: chain $chain, [$s_inst getName] now ahead of [$p_inst getName]"
        incr swapped
    }
}

# The chains as they now stand, with the same members in every chain.
set after [lce_scan_trace]
foreach chain [dict keys $rows] {
    set was [lsort [lmap m [dict get $rows $chain] {[lindex $m 0] getName}]]
    set now [lsort [lmap m [dict get $after $chain] {[lindex $m 0] getName}]]
    if {$was ne $now} {
        error "scan sync swap: chain $chain lost or gained members"
    }
    set members [dict get $after $chain]
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
        if {[string match scan_lockup_* [[lindex $members [expr {$i + 1}] 0] getName]]
            && [lce_is_first_stage [lindex $members $i 0]]} {
            error "scan sync swap: chain $chain still has a first stage ahead of a lockup latch"
        }
    }
}
lce_scan_write $::env(LCE_BUILD)/scan/chains.txt $after
puts "scan sync swap: $swapped flops moved"

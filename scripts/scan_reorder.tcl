# ------------------------------------------------------------------
# scan_reorder.tcl   chain order by clock leaf after the tree
# ------------------------------------------------------------------
# Chains are stitched in placement order before the tree exists, so
# neighbours on a chain often hang on different leaves of different gated
# subtrees, and the skew between them makes a hold miss on almost every SI
# pin. Once the tree is built, each run of one clock between lockup latches
# is reordered so that flops on the same leaf net follow each other, and a
# hold miss can only remain where the chain changes leaf. Chain membership,
# lockup latches and the last flop of each chain stay as they were.
source [file join [file dirname [info script]] scan_chains.tcl]

set block    [ord::get_db_block]
set scan_dir $::env(LCE_BUILD)/scan

# ------------------------------------------------------------------
# chains as stitched
# ------------------------------------------------------------------
set rows [lce_scan_trace]
set header $::lce_scan_header

# The input that the chain's last element feeds on its way to scan_out, found
# back from the port through the buffers in front of it.
proc lce_scan_tail {chain last} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set target [lce_scan_out_net $last]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [lce_driver $net]
        if {$driver eq ""} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        if {[$input getNet] eq $target} {
            return $input
        }
        set net [$input getNet]
    }
    error "scan reorder: scan_out\[$chain\] is not reached from [$last getName]"
}

# A run's flops grouped by leaf net, the groups in the order in which they
# first appear along the stitched chain, each group's flops as they were.
proc lce_order_run {run} {
    set groups {}
    set first {}
    foreach member $run {
        lassign $member inst clock index leaf
        set key [$leaf getName]
        if {![dict exists $first $key]} {
            dict set first $key $index
        }
        dict lappend groups $key [list $inst $clock]
    }
    set order {}
    foreach key [lsort -command [list lce_by_first $first] [dict keys $groups]] {
        set order [concat $order [dict get $groups $key]]
    }

    # A synchronizer's first stage that ends a run would feed the lockup
    # latch behind it, and sign-off allows it no load but its second stage
    # (run 10), so it goes to the front of the run.
    set turned 0
    while {$turned < [llength $order] && [lce_is_first_stage [lindex $order end 0]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        incr turned
    }
    if {$turned > 0 && $turned == [llength $order]} {
        error "scan reorder: a run of synchronizer first stages alone"
    }
    return $order
}

proc lce_by_first {first a b} {
    return [expr {[dict get $first $a] - [dict get $first $b]}]
}

# ------------------------------------------------------------------
# new order
# ------------------------------------------------------------------
set freed {}
set moved 0
set report [open $scan_dir/chains.txt w]
puts $report $header
foreach chain [lsort -integer [dict keys $rows]] {
    set members [dict get $rows $chain]
    set last [lindex [lindex $members end] 0]
    set tail [lce_scan_tail $chain $last]
    set current [[lce_scan_in_pin [lindex [lindex $members 0] 0]] getNet]

    # runs of flops between lockup latches; the chain's last flop stays last
    set order {}
    set run {}
    set index 0
    foreach member $members {
        lassign $member inst clock
        set is_flop [string match SDFH* [[$inst getMaster] getName]]
        set is_last [expr {$index == [llength $members] - 1}]
        if {$is_flop && !$is_last} {
            lappend run [list $inst $clock $index [[$inst findITerm CLK] getNet]]
        } else {
            set order [concat $order [lce_order_run $run]]
            set run {}
            lappend order [list $inst $clock]
        }
        incr index
    }
    set order [concat $order [lce_order_run $run]]

    # stitch again in the new order
    set position 0
    set inverted 0
    foreach member $order {
        lassign $member inst clock
        set pin [lce_scan_in_pin $inst]
        set old [$pin getNet]
        if {$old ne $current} {
            $pin disconnect
            $pin connect $current
            lappend freed $old
            incr moved
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        puts $report "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock\t$inverted"
        set current [lce_scan_out_net $inst]
        incr position
    }
    if {[$tail getNet] ne $current} {
        set old [$tail getNet]
        $tail disconnect
        $tail connect $current
        lappend freed $old
    }
}
close $report

# ------------------------------------------------------------------
# buffers left without a load
# ------------------------------------------------------------------
# Repair may have buffered an SI connection on its way; such a buffer now
# drives nothing and goes, with any buffer in front of it that only fed it.
set removed 0
while {[llength $freed]} {
    set next {}
    foreach net [lsort -unique $freed] {
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        set driver [lce_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend next $input
        incr removed
    }
    set freed $next
}
puts "scan reorder: $moved scan inputs moved, $removed unloaded buffers removed"

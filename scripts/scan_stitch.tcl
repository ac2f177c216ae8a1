# ------------------------------------------------------------------
# scan_stitch.tcl   placement-ordered scan chains with lockup latches
# ------------------------------------------------------------------
source [file join [file dirname [info script]] scan_domain.tcl]

set chains   16
set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set lockup   [$db findMaster DLLx1_ASAP7_75t_L]
set scan_dir $::env(LCE_BUILD)/scan

# ------------------------------------------------------------------
# scan flops and their places
# ------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set clock [lce_inst_clock $inst]
    if {$clock ni {clk ctl_clk}} {
        error "scan stitch: [$inst getName] is clocked by '$clock'"
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        error "scan stitch: [$inst getName] is already stitched"
    }
    lassign [$inst getLocation] x y
    lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst $clock \
                       [lce_is_first_stage $inst]]
}
set total [llength $flops]
if {$total < $chains} {
    error "scan stitch: $total scan flops for $chains chains"
}

# ------------------------------------------------------------------
# order
# ------------------------------------------------------------------
# The die is cut into as many upright stripes as chains, each holding an
# equal share of flops, so lengths differ by one at most. A chain runs north
# up the western half of its stripe and back south down the eastern half,
# so that both of its ends lie near its scan ports on the south edge.
set by_x [lsort -real -index 0 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($chain * $total) / $chains}]
    set last  [expr {(($chain + 1) * $total) / $chains - 1}]
    set stripe [lrange $by_x $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up   [lsort -real -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
    set members [concat $up $down]

    # The chain's ctl_clk flops (control registers, one cluster) are taken
    # together where the first of them falls, so it crosses clocks twice at most.
    set first_control [lsearch -exact -index 3 $members ctl_clk]
    if {$first_control >= 0} {
        set control [lsearch -all -inline -exact -index 3 $members ctl_clk]
        set core    [lsearch -all -inline -exact -index 3 $members clk]
        set members [concat [lrange $core 0 [expr {$first_control - 1}]] $control \
                            [lrange $core $first_control end]]
    }

    # A chain must not end on a synchronizer's first stage, whose output would
    # then reach scan_out beside its second stage.
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index >= 0 && [lindex $members $index 4]} {incr index -1} {}
    if {$index < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    if {$index != $end} {
        set moved [lindex $members $index]
        set members [linsert [lreplace $members $index $index] end $moved]
    }
    lappend order $members
}

# ------------------------------------------------------------------
# stitch
# ------------------------------------------------------------------
proc lce_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return [$bterm getNet]
}

# scan_in may feed an input buffer from port buffering; the chain then starts
# on that buffer's output.
proc lce_scan_input {name} {
    set net [lce_port_net $name]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $loads] > 0} {
        error "scan stitch: $name already has loads"
    }
    return $net
}

# scan_out is tied low in the RTL. The port, or the output buffer that port
# buffering put in front of it, is taken off the tie and driven from the
# chain's last flop, through a buffer of its own when there is none.
proc lce_scan_output {name source chain} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set driver [lce_driver $net]
    set drive ""
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set drive [$driver getInst]
        set target [$drive findITerm A]
        set tied [$target getNet]
    } else {
        set target $bterm
        set tied $net
    }
    set tie [lce_driver $tied]
    if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "scan stitch: $name is not tied off"
    }
    $target disconnect
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tied
    }
    if {$drive eq ""} {
        set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        set out [odb::dbNet_create $block "scan_out_net_$chain"]
        [$drive findITerm Y] connect $out
        $target connect $out
    }
    [$drive findITerm A] connect $source
    return $drive
}

proc lce_place_near {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

file mkdir $scan_dir
set report [open $scan_dir/chains.txt w]
puts $report "# chain\tposition\tinstance\tcell\tclock\tinverted"
set latches 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set source [lce_scan_input "scan_in\[$chain\]"]
    set previous ""
    set inverted 0
    set position 0
    foreach member $members {
        lassign $member x y inst clock
        if {$previous ne "" && [lindex $previous 3] ne $clock} {
            # A lockup latch, open while the launching clock is low, holds the
            # bit for half a cycle where the chain passes between clk and ctl_clk.
            set launch [lindex $previous 2]
            set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$position"]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set source [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
            [$latch findITerm Q] connect $source
            lce_place_near $latch $launch
            puts $report "$chain\t$position\t[$latch getName]\tDLLx1_ASAP7_75t_L\t[lindex $previous 3]\t$inverted"
            incr position
            incr latches
        }
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$inst findITerm QN] connect $source
        }
        set inverted [expr {!$inverted}]
        puts $report "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock\t$inverted"
        incr position
        set previous $member
    }
    set drive [lce_scan_output "scan_out\[$chain\]" $source $chain]
    lce_place_near $drive [lindex $previous 2]
    lappend lengths [llength $members]
}
close $report

# The order is reordered by clock leaf after the tree, which rewrites
# chains.txt; the placement-time order stays beside it for the checks of
# the placed database.
file copy -force $scan_dir/chains.txt $scan_dir/chains_placed.txt

global_connect

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan stitch: $total flops in $chains chains of $shortest to $longest, $latches lockup latches"
puts "scan stitch: chain order in $scan_dir/chains.txt"

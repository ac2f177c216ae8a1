# ------------------------------------------------------------------
# clock_gate_clone.tcl   clock gates cloned beside their registers
# ------------------------------------------------------------------
# Synthesis gives one gate to each enable, and its registers span most of the
# block's height. The tree builder then clocks the gate early by the delay of
# the whole tree below it (about 290 ps in run 11), which the gate's enable
# path loses. Each gate is split here into clones that drive one compact
# cluster of registers with no buffer in between, so that a gate's clock pin
# arrives one gate delay ahead of its registers.

# Clusters are cut in two across their longer side at the median register
# until they hold at most lce_gate_sinks registers within lce_gate_span um
# (half perimeter of the bounding box).
proc lce_gate_clusters {sinks limit span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width + $height <= $span} {
        return [list $sinks]
    }
    if {[llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [lce_gate_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [lce_gate_clusters [lrange $sorted $half end] $limit $span]]
}

proc lce_clone_clock_gates {master_name limit span} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock gate clone: no master $master_name"
    }

    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] == 0} {
        error "clock gate clone: no clock gate found"
    }

    set clones 0
    foreach gate $gates {
        set name [$gate getName]
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            error "clock gate clone: $name drives nothing"
        }
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "clock gate clone: [[$iterm getInst] getName] is not placed"
            }
            lappend sinks [list $iterm [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
        }
        if {[llength $sinks] == 0} {
            error "clock gate clone: $name drives no register"
        }
        $gate swapMaster $master

        # the first cluster stays on the original gate
        set index 0
        foreach cluster [lce_gate_clusters $sinks $limit $span] {
            set x 0.0
            set y 0.0
            foreach sink $cluster {
                set x [expr {$x + [lindex $sink 1] / [llength $cluster]}]
                set y [expr {$y + [lindex $sink 2] / [llength $cluster]}]
            }
            if {$index == 0} {
                set driver $gate
            } else {
                set driver [odb::dbInst_create $block $master ${name}_clone_$index]
                set net [odb::dbNet_create $block ${name}_clone_${index}_gclk]
                $net setSigType CLOCK
                foreach pin {CLK ENA SE} {
                    [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$driver findITerm GCLK] connect $net
                foreach sink $cluster {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            $driver setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
            $driver setPlacementStatus PLACED
            incr index
        }
    }
    global_connect
    puts "clock gate clone: [llength $gates] gates, $clones clones of $master_name,\
at most $limit registers within $span um each"
}

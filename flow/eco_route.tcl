# ------------------------------------------------------------------
# eco_route.tcl   procedures shared by the ECO's routing rounds
# ------------------------------------------------------------------
# Sourced by flow/eco.tcl, whose detailed route is the first round, and by
# flow/eco_markers.tcl, which runs each later round in a session of its
# own. The router keeps the cells where it first read them: on run 28 a
# short at a hold buffer's output stood at one place through three in-session
# rounds that moved the buffer 2 and 4 rows, so a moved cell is routed in a
# new session.

proc lce_take_access {inst} {
    global twins
    set key [list [[$inst getMaster] getName] [$inst getOrient] [expr {[lindex [$inst getLocation] 0] % 36}]]
    if {![dict exists $twins $key]} {
        return 0
    }
    set twin [dict get $twins $key]
    $inst setPinAccessIdx [$twin getPinAccessIdx]
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
        foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
            $iterm setAccessPoint [$point getMPin] $point
        }
    }
    return 1
}

# On run 28 one short between a new hold buffer's output and a kept net
# stood at the same place through 16 passes and three rounds that moved the
# buffer 2 and 4 rows away, with access points taken from twins. So by
# default pin access runs in full (LCE_ECO_COPY_ACCESS = 0); the copy is
# kept for a block where the 18 minutes matter more.
# Twins: one placed cell with access points for each master, orientation
# and M1 track phase.
proc lce_twins {} {
    global block twins
    set twins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPinAccessIdx] < 0} {
            continue
        }
        set key [list [[$inst getMaster] getName] [$inst getOrient] [expr {[lindex [$inst getLocation] 0] % 36}]]
        if {![dict exists $twins $key]} {
            dict set twins $key $inst
        }
    }
}

proc lce_marker_nets {file} {
    set names {}
    set f [open $file]
    while {[gets $f line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS} && $name ni $names} {
                lappend names $name
            }
        }
    }
    close $f
    return $names
}

proc lce_box_guides {net} {
    global block
    set tech [[$block getDataBase] getTech]
    set unit [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set die [$block getDieArea]
    set rect [odb::Rect]
    $rect init [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $unit)}] \
               [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $unit)}] \
               [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $unit)}] \
               [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $unit)}]
    $net clearGuides
    foreach name {M1 M2 M3 M4 M5} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $rect 0
    }
}

# The ECO's own cells, with the place that its legalization gave them.
proc lce_write_eco_cells {file} {
    global block cells_before
    set f [open $file w]
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            puts $f "[$inst getName] [join [$inst getLocation]]"
        }
    }
    close $f
}

# After the routing round given, with markers left: the ECO's own cells on
# the markers' nets move from their place 2 rows (before round 2) or -2
# rows (before round 3) and are legalized with every other cell locked.
# Each net of a marker or of a moved cell loses its wire and gets guides
# over the box of its pins, 1 um wider on each side, on M1 to M5 (a net
# that kept its wire has no guides left). The database for the next round
# is written with a note of how its pin access runs. After round 3 the
# stage fails.
proc lce_eco_next_round {round} {
    global block results reports
    set markers [drt::detailed_route_num_drvs]
    if {$round >= 3} {
        write_db $results/6_0_eco_failed.odb
        error "eco: $markers markers after routing round $round"
    }
    set names [lce_marker_nets $reports/6_0_eco_drc.rpt]
    if {![llength $names]} {
        error "eco: $markers markers on no signal net"
    }
    set origin [dict create]
    set f [open $results/6_0_eco_cells.txt]
    while {[gets $f line] >= 0} {
        dict set origin [lindex $line 0] [lrange $line 1 2]
    }
    close $f
    set moved {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: marker net $name not in the block"
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $origin [$inst getName]] && $inst ni $moved} {
                lappend moved $inst
            }
        }
    }
    set access copied
    if {[llength $moved]} {
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set rows [lindex {2 -2} [expr {$round - 1}]]
        foreach inst $moved {
            lassign [dict get $origin [$inst getName]] x y
            $inst setLocation $x [expr {$y + $rows * $row_height}]
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement
        lce_twins
        foreach inst $moved {
            puts "eco: before round [expr {$round + 1}] [$inst getName] moves $rows rows to [$inst getLocation]"
            if {![lce_take_access $inst]} {
                set access full
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $names} {
                    lappend names [$net getName]
                }
            }
        }
    }
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lce_box_guides $net
    }
    puts "eco: round [expr {$round + 1}] routes [llength $names] nets again: $names"
    set f [open $results/6_0_eco_round.access w]
    puts $f $access
    close $f
    write_db $results/6_0_eco_round.odb
}

# Fill, supplies, a wire on every net, and the database that the flow's
# final report reads.
proc lce_eco_finish {} {
    global block results
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    set open 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            puts "eco: [$net getName] has no wire"
            incr open
        }
    }
    if {$open > 0} {
        error "eco: $open nets have no wire after detailed routing"
    }
    orfs_write_db $results/6_1_fill.odb
    file copy -force $results/6_0_routed.sdc $results/6_1_fill.sdc
}

# The end of a routing round.
proc lce_eco_round_end {round} {
    if {[drt::detailed_route_num_drvs] > 0} {
        lce_eco_next_round $round
    } else {
        lce_eco_finish
    }
}

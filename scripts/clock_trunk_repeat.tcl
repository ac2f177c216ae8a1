# ------------------------------------------------------------------
# clock_trunk_repeat.tcl   repeaters for the far sinks of clock trunk nets
# ------------------------------------------------------------------
# Sourced by the flow after the clock tree (flow/post_cts.tcl). The tree
# builder's fifth level drives its leaf buffers from one BUFx8, and where
# the registers are sparse one such net reaches across a corner of the
# block: in run 23 clknet_5_10_0_clk_regs ran from (98.8, 65.6) um to leaf
# buffers up to 105 um away, 190 um of wire with 11 loads, and took 125 ps
# at the slow corner from its buffer's input to the far leaves, where the
# other nets of that level took 70 to 106 ps. Its leaves clock the east
# write unit's drain registers and the decompressor's select registers,
# port registers up to 73 ps after the mean arrival of the clock's
# registers against the 47.1 ps that the port skew limit allows.
#
# A trunk net (one whose sinks are all clock buffer or inverter inputs)
# with two or more sinks, of which some lie over `reach` um (Manhattan)
# from its driver, has those far sinks gathered into groups no wider than
# `width` um, and each group of two or more gets a BUFx12f halfway between
# the driver and the group's centroid, fed from the trunk net itself, so
# that the long wire is shared between two stages. The near sinks and the
# dummy loads stay on the driver, which becomes a BUFx16f.
#
# Measured on run 22's placement with the tree stage of this flow, at the
# slow corner with placement parasitics, port registers against the mean
# arrival of all clk registers: -25.3 to +69.1 ps with a BUFx12f at the
# group's centroid and the driver left a BUFx8; with the SRAM clock
# buffers of scripts/clock_macro_leaf.tcl, -25.4 to +58.5; with the driver
# a BUFx16f, +44.0; with the repeater halfway, +29.1, and no port register
# over the limit.

# reach, width: um; prefix: name of the new buffers and nets; tag: start of
# each log line. Returns the number of repeaters placed.
proc lce_repeat_far_trunks {reach width prefix tag} {
    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    if {$master eq "NULL" || $strong eq "NULL"} {
        error "$tag: no BUFx12f_ASAP7_75t_L or BUFx16f_ASAP7_75t_L in the libraries"
    }
    set reach_dbu [expr {$reach * $unit}]
    set width_dbu [expr {$width * $unit}]
    set trunks {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
                break
            }
            lappend sinks $iterm
        }
        if {!$trunk || $driver eq "" || [llength $sinks] < 2 || [llength [$net getBTerms]] > 0} {
            continue
        }
        lappend trunks [list $net $driver $sinks]
    }

    set count 0
    foreach trunk $trunks {
        lassign $trunk net driver sinks
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set far {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach_dbu} {
                lappend far [list $x $y $iterm]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        # Groups: part the far sinks at the widest gap along the longer side
        # of their box until each box is within the width.
        set pending [list $far]
        set groups {}
        while {[llength $pending] > 0} {
            set group [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set xs [lmap sink $group {lindex $sink 0}]
            set ys [lmap sink $group {lindex $sink 1}]
            set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $group] < 2 || $dx + $dy <= $width_dbu} {
                lappend groups $group
                continue
            }
            set axis [expr {$dx >= $dy ? 0 : 1}]
            set sorted [lsort -integer -index $axis $group]
            set cut 1
            set widest -1
            for {set index 1} {$index < [llength $sorted]} {incr index} {
                set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
                if {$gap > $widest} {
                    set widest $gap
                    set cut $index
                }
            }
            lappend pending [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
        }
        foreach group $groups {
            # A lone far sink keeps its wire: a repeater beside it would add
            # a stage and take nothing off.
            if {[llength $group] < 2} {
                continue
            }
            set gx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group])}]
            set gy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
            set cx [expr {int(($gx + $driver_x) / 2.0)}]
            set cy [expr {int(($gy + $driver_y) / 2.0)}]
            set name ${prefix}_$count
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            puts [format "%s: %s, %d of %d sinks on %s at (%.1f, %.1f) um, %.1f um from the driver" \
                      $tag [$net getName] [llength $group] [llength $sinks] $name \
                      [expr {$cx / double($unit)}] [expr {$cy / double($unit)}] \
                      [expr {(abs($cx - $driver_x) + abs($cy - $driver_y)) / double($unit)}]]
            incr count
            set driver_inst [$driver getInst]
            if {[string match BUF* [[$driver_inst getMaster] getName]] && [$driver_inst getMaster] ne $strong} {
                $driver_inst swapMaster $strong
            }
        }
    }
    puts "$tag: [llength $trunks] trunk nets, $count repeaters for sinks over $reach um"
    return $count
}

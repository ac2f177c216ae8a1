# ------------------------------------------------------------------
# clock_macro_leaf.tcl   a clock buffer of its own for each SRAM
# ------------------------------------------------------------------
# Sourced by the flow after the clock tree (flow/post_cts.tcl), once each
# SRAM clock pin has joined the leaf net of the nearest register. An SRAM
# clock pin is 25 fF against about 0.6 fF for a flop, so a macro with its
# read and write clocks on one leaf loads it with some fifty flops' worth:
# in run 23's tree the east write unit's drain registers shared
# clknet_leaf_361_clk_regs with u_mflag's two clock pins, 55.5 fF on one
# BUFx12f, 80 ps of slew at the flops, and were the latest port registers
# of the block, 69 ps after the mean arrival.
#
# Here each macro clock pin leaves the register leaf for a BUFx12f of its
# own, fed from the net that feeds that leaf's buffer, so the macro
# is still clocked at the level of the registers around it, and the
# registers keep a light leaf.

proc lce_macro_clock_buffers {macro_clocks prefix tag} {
    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "$tag: no BUFx12f_ASAP7_75t_L in the libraries"
    }
    # One buffer for each pin: a macro's read and write clocks on one
    # BUFx12f came to 59.7 ps of slew at TT at placement, against the limit
    # of 60 ps.
    set groups [dict create]
    foreach entry $macro_clocks {
        set iterm [lindex $entry 0]
        set leaf [$iterm getNet]
        if {$leaf eq "NULL"} {
            error "$tag: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
        }
        dict lappend groups "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$leaf getName]" $iterm
    }
    set count 0
    dict for {key iterms} $groups {
        set leaf [[lindex $iterms 0] getNet]
        set driver ""
        foreach candidate [$leaf getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "$tag: leaf [$leaf getName] of $key has no driver"
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "$tag: the driver of [$leaf getName] has no input net"
        }
        set feed [$input getNet]
        # A third of the way from the macro's clock pins to the leaf buffer,
        # for detailed placement to legalize outside the macro.
        set px 0.0
        set py 0.0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set px [expr {$px + $x / double([llength $iterms])}]
            set py [expr {$py + $y / double([llength $iterms])}]
        }
        lassign [[$driver getInst] getLocation] dx dy
        set bx [expr {int($px + ($dx - $px) / 3.0)}]
        set by [expr {int($py + ($dy - $py) / 3.0)}]

        set name ${prefix}_$count
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $branch
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        puts [format "%s: %s on %s beside %s" $tag [lindex $key 0] $name [$leaf getName]]
        incr count
    }
    puts "$tag: $count SRAM clock buffers"
    return $count
}

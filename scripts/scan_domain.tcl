# ------------------------------------------------------------------
# scan_domain.tcl   clock domain and synchronizer queries for scan
# ------------------------------------------------------------------

# Port that clocks a net, traced back through buffers, inverters and clock
# gates; empty when the trace ends anywhere else.
proc lce_clock_source {net} {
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
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc lce_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc lce_is_register {inst} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc lce_inst_clock {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    return [lce_clock_source [$clock_pin getNet]]
}

# A synchronizer's first stage takes its D input from a tck register or from
# an asynchronous reset port, through buffers and inverters and at most one
# other gate. Registers that such a signal only qualifies may be flagged too,
# which only narrows the choice of chain ends.
proc lce_is_first_stage {inst} {
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
        return 0
    }
    return [lce_reaches_async [$d_pin getNet] 1 0]
}

proc lce_reaches_async {net gates depth} {
    if {$depth > 12 || $net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n ctl_rst_n}} {
            return 1
        }
    }
    set driver [lce_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lce_is_register $inst]} {
        return [expr {[lce_inst_clock $inst] eq "tck"}]
    }
    set transparent [regexp {^(BUF|INV|HB)} $master]
    if {!$transparent} {
        if {$gates == 0} {
            return 0
        }
        incr gates -1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            if {[lce_reaches_async [$iterm getNet] $gates [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

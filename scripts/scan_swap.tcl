# ------------------------------------------------------------------
# scan_swap.tcl   swap core flops for ASAP7 scan flops
# ------------------------------------------------------------------
# Every flop on clk and ctl_clk becomes an SDFH of the same drive and Vt,
# with SE on scan_en. SI stays open until the chains are stitched after
# global placement. The TAP's flops on tck are left as they are.
source [file join [file dirname [info script]] scan_domain.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan swap: port scan_en has no net"
}

# ------------------------------------------------------------------
# find the flops
# ------------------------------------------------------------------
set swaps {}
set left_alone 0
set refused {}
foreach inst [$block getInsts] {
    if {![lce_is_register $inst]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set clock [lce_inst_clock $inst]
    if {$clock eq "tck"} {
        incr left_alone
        continue
    }
    if {$clock ni {clk ctl_clk}} {
        lappend refused "[$inst getName] ($master, clock '$clock')"
        continue
    }
    if {[string match SDFH* $master]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        lappend refused "[$inst getName] ($master on $clock)"
        continue
    }
    lappend swaps [list $inst "SDFHx${drive}_ASAP7_75t_$vt" $clock]
}
if {[llength $refused]} {
    error "scan swap: [llength $refused] registers have no scan twin:\n  [join [lrange $refused 0 19] "\n  "]"
}

# ------------------------------------------------------------------
# swap
# ------------------------------------------------------------------
# dbInst swapMaster needs equal pin lists, so each flop is rebuilt under
# its own name with the same D, CLK and QN nets.
set count(clk) 0
set count(ctl_clk) 0
foreach swap $swaps {
    lassign $swap inst scan_name clock
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan swap: master $scan_name is not loaded"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    incr count($clock)
}

puts "scan swap: $count(clk) flops on clk and $count(ctl_clk) on ctl_clk are scan flops, $left_alone on tck left off the chains"

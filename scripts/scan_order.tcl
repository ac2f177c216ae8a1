# ------------------------------------------------------------------
# scan_order.tcl   chain order for the test team
# ------------------------------------------------------------------
# The chains are traced again from the scan_in ports of the loaded
# database, so the file follows whatever the ECO or the reorder left.
source [file join [file dirname [info script]] scan_chains.tcl]

# Output ports that a net reaches through buffers and inverters, each with
# the inversion on the way.
proc lce_scan_out_ports {net {inverted 0} {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list [$bterm getName] $inverted]
        }
    }
    if {$depth >= 16} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            continue
        }
        set flip [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
            lappend found {*}[lce_scan_out_ports $next $flip [expr {$depth + 1}]]
        }
    }
    return $found
}

# The last flop of a chain may also drive a functional output.
proc lce_scan_out_port {net} {
    set ports [lsearch -all -inline -glob -index 0 [lce_scan_out_ports $net] {scan_out*}]
    if {[llength $ports] != 1} {
        error "scan order: [$net getName] reaches [llength $ports] scan_out ports"
    }
    return [lindex $ports 0]
}

proc lce_scan_edge {master} {
    switch -glob $master {
        SDFH* { return rise }
        SDFL* { return fall }
        DLL*  { return low }
        DHL*  { return high }
    }
    error "scan order: no edge known for $master"
}

proc lce_json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# One object a chain: its ports, its length in flops, its lockup latches and
# every element in shift order, from scan_in to scan_out. The inversion of
# an element is that of its output against the bit shifted in at scan_in.
proc lce_scan_order {path} {
    set rows [lce_scan_trace]
    set block [ord::get_db_block]
    set chains {}
    set lengths {}
    foreach chain [lsort -integer [dict keys $rows]] {
        set members [dict get $rows $chain]
        set inverted 0
        set flops 0
        set lockups {}
        set elements {}
        foreach member $members {
            lassign $member inst clock
            set master [[$inst getMaster] getName]
            set name [string map {\\ ""} [$inst getName]]
            if {[string match SDF* $master]} {
                set kind flop
                set inverted [expr {!$inverted}]
                incr flops
            } else {
                set kind lockup
                lappend lockups [lce_json_string $name]
            }
            if {$clock ni {clk ctl_clk}} {
                error "scan order: $name is clocked from '$clock'"
            }
            lappend elements [format {{"position": %d, "instance": %s, "cell": "%s", "kind": "%s", "clock": "%s", "edge": "%s", "inverted": %d}} \
                [llength $elements] [lce_json_string $name] $master $kind $clock [lce_scan_edge $master] $inverted]
        }
        lassign [lce_scan_out_port [lce_scan_out_net [lindex $members end 0]]] out_port out_inverted
        set inverted [expr {$inverted ^ $out_inverted}]
        lappend lengths $flops
        lappend chains [format "    {\"chain\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"%s\", \"length\": %d, \"lockups\": \[%s\], \"inverted\": %d,\n     \"elements\": \[\n      %s\n     \]}" \
            $chain $chain $out_port $flops [join $lockups ", "] $inverted [join $elements ",\n      "]]
    }

    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set file [open $path w]
    puts $file "{\"design\": \"[$block getName]\", \"chains\": [llength $chains], \"shortest\": $shortest, \"longest\": $longest,"
    puts $file " \"shift\": \"scan_en 1, test_mode 1, one clk and ctl_clk pulse a bit\","
    puts $file " \"order\": \[\n[join $chains ",\n"]\n \]}"
    close $file
    puts "scan order: [llength $chains] chains of $shortest to $longest flops in $path"
}

# ------------------------------------------------------------------
# pre_cts.tcl   clock wire estimate and SRAM clock pins off the tree
# ------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above; M5's own figure gives the tree builder a truer delay.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops that talk to them. Their clock pins are taken off
# here and hung on the register tree after it is built.
set ::lce_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "pre cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock"
            }
            lappend ::lce_macro_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "pre cts: [llength $::lce_macro_clocks] SRAM clock pins held off the tree"

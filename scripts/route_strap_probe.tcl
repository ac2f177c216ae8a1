# ------------------------------------------------------------------
# route_strap_probe.tcl   the power grid rebuilt with another M5 pitch
# ------------------------------------------------------------------
# usage: PROBE_IN=IN.odb PROBE_OUT=OUT.odb PROBE_M5_PITCH=UM \
#        openroad -exit -no_init scripts/route_strap_probe.tcl
# Every supply wire and pin of a database copy is removed and the grid of
# flow/pdn.tcl is built again with the core grid's M5 straps at the given
# pitch, so that a routing probe can measure what the straps' via stacks
# cost the router. The design itself is not changed by this script.
read_db $::env(PROBE_IN)
set block [ord::get_db_block]

set removed 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
        incr removed
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
puts "strap probe: $removed supply wires removed"

set file [open [file join [file dirname [info script]] .. flow pdn.tcl]]
set text [read $file]
close $file
set line {add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300}
if {[string first $line $text] < 0} {
    error "strap probe: the core grid's M5 line of flow/pdn.tcl was not found"
}
set text [string map [list $line [string map [list "-pitch 2.7 " "-pitch $::env(PROBE_M5_PITCH) "] $line]] $text]
eval $text
pdngen

set stacks 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
                    incr stacks
                }
            }
        }
    }
}
puts "strap probe: M5 core pitch $::env(PROBE_M5_PITCH) um, $stacks vias from M2"
write_db $::env(PROBE_OUT)

# ------------------------------------------------------------------
# handoff.tcl   abstract, timing view and netlist for integration
# ------------------------------------------------------------------
# Run through the flow's environment (make run RUN_SCRIPT=...) once for each
# corner, with CORNERS naming that corner alone. With two corners loaded, the
# fast view would take the slow corner's clock-to-output and hide hold
# misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner  $::env(CORNERS)
set results $::env(RESULTS_DIR)
set views   $::env(LCE_VIEWS)
file mkdir $views

read_db $results/6_final.odb
read_spef $results/6_final.spef

# The functional mode, without the port drivers: the top adds its own, and a
# driver here would be counted into every arc of the view.
set ::clock_tree_built 1
set ::lce_no_port_driver 1
read_sdc $::env(LCE_ROOT)/constraints/lce_func.sdc
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------
# timing view
# ------------------------------------------------------------------
write_timing_model -scene $corner -library_name lce_$corner $views/lce_$corner.lib.raw

# Every SRAM arc inside the view comes from the kit's typical-only macro
# views, whatever the corner, so the view says it is an estimate.
set raw [open $views/lce_$corner.lib.raw]
set text [read $raw]
close $raw
set note "estimate: SRAM macro arcs from typical-only views (fakeram7_128x64, fakeregfile_64x64), func mode"
if {![regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$note\" ;" text]} {
    error "handoff: no comment attribute in the timing view to mark"
}
set lib [open $views/lce_$corner.lib w]
puts -nonewline $lib $text
close $lib
file delete $views/lce_$corner.lib.raw

# The kit has one extraction model and no RC corner, so each corner's
# parasitics are the flow's one extraction under that corner's name.
file copy -force $results/6_final.spef $views/lce_$corner.spef

# ------------------------------------------------------------------
# abstract, netlist, layout and chain order, once
# ------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lce.lef
    write_verilog $views/lce.v
    file copy -force $results/6_final.gds $views/lce.gds

    source $::env(LCE_ROOT)/scripts/scan_order.tcl
    lce_scan_order $views/lce_scan_order.json
}
puts "handoff: $corner views in $views"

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

write_timing_model -scene $corner $views/lce_$corner.lib

# ------------------------------------------------------------------
# abstract and netlist, once
# ------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lce.lef
    write_verilog $views/lce.v
    file copy -force $results/6_final.gds $views/lce.gds
    file copy -force $results/6_final.spef $views/lce.spef
    foreach mode {func shift capture bist} {
        file copy -force $::env(LCE_ROOT)/constraints/lce_$mode.sdc $views/lce_$mode.sdc
    }
    file copy -force $::env(LCE_ROOT)/constraints/lce_common.sdc $views/lce_common.sdc
    file copy -force $::env(LCE_BUILD)/scan/chains.txt $views/lce_scan_chains.txt
}
puts "handoff: $corner views in $views"

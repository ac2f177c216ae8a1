# ------------------------------------------------------------------
# stage_timing.tcl   worst slack of a stage database, each corner
# ------------------------------------------------------------------
# Run through the flow's environment, for example after global routing:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=BUILD LCE_BUILD=BUILD \
#        run RUN_SCRIPT=scripts/stage_timing.tcl RUN_LOG_NAME_STEM=stage_timing \
#        LCE_STAGE=5_1_grt LCE_STAGE_PARASITICS=global_routing
# (with the flow.mk's DONT_USE_CELLS). Prints one line for each corner, the
# total negative slack, the worst endpoints of each group and the worst
# setup path.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LCE_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -$::env(LCE_STAGE_PARASITICS)
foreach corner $::env(CORNERS) {
    puts [format "stage %s %s setup %.1f ps hold %.1f ps" $stage $corner \
              [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
puts [format "stage %s tns setup %.1f ps hold %.1f ps" $stage \
          [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

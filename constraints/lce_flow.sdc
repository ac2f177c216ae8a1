# ------------------------------------------------------------------
# lce_flow.sdc   constraints the flow optimizes against
# ------------------------------------------------------------------
# The flow copies this file into its own folder, so the common file is
# found through LCE_ROOT rather than beside it.

# Flow: test_mode is held in every sign-off mode. Left free, its reset bypass
# shows paths into the ready outputs that no mode has, and repair chases them.
# scan_en stays free, so that shift paths get hold repair.
set_case_analysis 0 [get_ports test_mode]

source $::env(LCE_ROOT)/constraints/lce_common.sdc

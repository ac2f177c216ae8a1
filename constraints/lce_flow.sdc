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

# Flow: scan_en is held at 0 in func, capture and bist and switches only at
# the 10 ns shift period, so its setup paths at the functional clock exist
# in no sign-off mode. After the clock gates were cloned, its 1,000 or so
# gate SE pins were the worst setup endpoints (-187 ps) and took the repair
# from the real paths. Hold from the port stays timed.
set_false_path -setup -from [get_ports scan_en]

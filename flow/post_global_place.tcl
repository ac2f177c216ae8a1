# ------------------------------------------------------------------
# post_global_place.tcl   scan chains in placement order
# ------------------------------------------------------------------
source $::env(LCE_ROOT)/scripts/scan_stitch.tcl
estimate_parasitics -placement

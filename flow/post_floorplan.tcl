# ------------------------------------------------------------------
# post_floorplan.tcl   scan swap and port placement
# ------------------------------------------------------------------
source $::env(LCE_ROOT)/scripts/scan_swap.tcl
source $::env(LCE_ROOT)/flow/place_pins.tcl

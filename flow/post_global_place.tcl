# ------------------------------------------------------------------
# post_global_place.tcl   scan chains and clock gate clones
# ------------------------------------------------------------------
source $::env(LCE_ROOT)/scripts/scan_stitch.tcl

# ------------------------------------------------------------------
# clock gates beside their registers
# ------------------------------------------------------------------
# Before resizing, so that repair_design buffers the wider enable nets.
# ICGx4 drives 32 registers and their wire well inside its 92 fF limit.
source $::env(LCE_ROOT)/scripts/clock_gate_clone.tcl
lce_clone_clock_gates ICGx4_ASAP7_75t_L 32 40
estimate_parasitics -placement

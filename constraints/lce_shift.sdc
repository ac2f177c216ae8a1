# ------------------------------------------------------------------
# lce_shift.sdc   scan shift mode constraints of lce
# ------------------------------------------------------------------
set lce_clk_period 10000
set lce_ctl_period 10000

# Shift mode: reset synchronizers bypassed, so the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input, every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lce_common.sdc]

# ------------------------------------------------------------------
# lce_func.sdc   functional mode constraints of lce
# ------------------------------------------------------------------
set lce_clk_period 943
set lce_ctl_period 1886

# Functional mode: test logic held off, reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enables and clock-gate test enables low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lce_common.sdc]

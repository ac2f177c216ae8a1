# ------------------------------------------------------------------
# lce_capture.sdc   at-speed capture mode constraints of lce
# ------------------------------------------------------------------
set lce_clk_period 943
set lce_ctl_period 1886

# The tester changes rst_n and ctl_rst_n only in shift cycles, which run at
# 10 ns, and holds them through every capture pulse. With the synchronizers
# bypassed they fan out to every register, so they are bounded by the shift
# period and not by one capture cycle.
set lce_reset_bound 10000

# Capture mode: reset synchronizers bypassed, so the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lce_common.sdc]

# ------------------------------------------------------------------
# lce_bist.sdc   memory BIST mode constraints of lce
# ------------------------------------------------------------------
set lce_clk_period 943
set lce_ctl_period 1886

# BIST mode: test logic held off, reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# BIST mode: scan enables and clock-gate test enables low.
set_case_analysis 0 [get_ports scan_en]
# BIST mode: every macro's port mux on the BIST side. The select registers
# in u_mbist have only an inverted output (QN), so 0 there selects BIST.
set_case_analysis 0 [get_pins {u_mbist.bist_sel*/QN}]

source [file join [file dirname [info script]] lce_common.sdc]

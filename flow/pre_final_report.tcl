# ------------------------------------------------------------------
# pre_final_report.tcl   resistance of the power-only layers
# ------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021); these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

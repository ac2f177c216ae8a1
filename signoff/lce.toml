# ------------------------------------------------------------------
# lce.toml   sign-off configuration of the line compression engine
# ------------------------------------------------------------------
include  = ["signoff/lce.limits.toml", "signoff/lce.sources.toml"]
design   = "design.json"
patience = 4

# The flow's build folder; a separate run is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/lce/base/1_2_yosys.v"
odb   = "$flow/results/asap7/lce/base/6_final.odb"
gds   = "$flow/results/asap7/lce/base/6_final.gds"

# ------------------------------------------------------------------
# modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lce_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/lce_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/lce_bist.sdc"]

# ------------------------------------------------------------------
# macros
# ------------------------------------------------------------------
# The kit's views carry placeholder power of their own, so sign-off reads
# run-time copies without power groups and adds the specification's figure.
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
lib   = { slow = "$flow/views/fakeram7_128x64.lib", typical = "$flow/views/fakeram7_128x64.lib", fast = "$flow/views/fakeram7_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
lib   = { slow = "$flow/views/fakeregfile_64x64.lib", typical = "$flow/views/fakeregfile_64x64.lib", fast = "$flow/views/fakeregfile_64x64.lib" }

# ------------------------------------------------------------------
# scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched in placement order after global placement"

# ------------------------------------------------------------------
# structure
# ------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "only OKAY and SLVERR are answered, so the low response bit is always 0"

# ------------------------------------------------------------------
# port budgets beyond the specification's
# ------------------------------------------------------------------
# Scan ports are timed against the tester's strobe at a fifth of the period.
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name      = "w_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "e_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]

# ------------------------------------------------------------------
# power
# ------------------------------------------------------------------
# The workload run prints the start and end of its stretch at full rate.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

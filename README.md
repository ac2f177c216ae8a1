# cannock-lce

cannock-lce is the line compression engine of one L2 slice of a data-center GPU. It
sits between the slice (west edge) and the memory fabric (east edge), compresses
128-byte lines on their way east with zero, repeated-value and base-delta encodings,
restores them on their way west, and keeps each line's encoding in a four-way metadata
cache. It is one flat block in ASAP7 at a 943 ps core clock, with eleven SRAM macros,
full scan, March C- memory BIST under an IEEE 1149.1 TAP, and an AXI4-Lite register
port. The specification, the interface specification of the ports and registers, the
design review and the integration notes are in doc/.

![Run 10 after detailed routing, M6 and M7](runs/10-routed.png)

## Status

Run 11 (runs/11-tree-margins.rst) rebuilt the level on a new machine with the
tree-stage changes of commit 59e4be1 and is routed with no markers; its
sign-off and own checks were under way when this paragraph was written, so
every figure below is still run 10's. After global routing run 11 read -19.0 ps
of setup at SS (clock gate enables) and -12.2 ps of hold at FF (SRAM address
pins), both worse than run 10 at that stage.

The block is **not signed off**. Run 10 is the first build of the whole level by
one `make signoff` from a clean checkout: a fresh clone of commit 6b0c955 (RTL of
commit 0f573ae, unchanged since run 09), built with `FLOW_THREADS=12` in an empty
build folder, ran the flow to GDS (3 h 12 min), the hand-off views, the bump feed
points, `signoff run` of every check (1 h 51 min) and the project's own checks.
The sign-off ended in SIGNOFF FAIL, with the results below. Each miss stands in
signoff/pending with run 10's figure, and the rows that run 10 no longer needs
(slew, IR drop and the M4 markers) are removed. The records of runs 06 and 09,
the earlier full passes, stay in runs/. Bench figures come from the same
sign-off run. CI (`make ci`) passed on a fresh clone of commit 7f75e36 in 27
minutes (4 passed, 0 failed); coverage is part of its bench step and is open there
while the peak run fails.

**RTL freeze** was declared at commit d5b88db. Commits 77f3500 and 0f573ae came
after it, each for a group named in a placed report (runs 07 and 08). Later RTL
changes need a reason from a report, a review or a failing test.

The table gives the customer's targets against what has been measured.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | -36.1 ps setup at sign-off, func SS, 120 endpoints (not met) | run 10 |
| placed timing bound | -47 ps | -11.4 ps at detailed placement, ideal clocks (met) | run 10 |
| hold | 0 ps slack | -8.5 ps at SS, -11.1 ps at TT, -22.0 ps at FF on 248 endpoints, 223 of them SRAM inputs (not met) | run 10 |
| store throughput | 4.0 cycles a line | 4.074 workload, 4.138 uncompressed peak (not met) | bench |
| read return throughput | 4.0 cycles a line | 4.012 workload, 4.159 uncompressed peak (not met) | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency | 7 cycles | 7 | bench |
| placed instances | about 50,000 | 128,506 in the final database, taps and fill left out (not met) | run 10 |
| utilization at the start | 48% | 47.97% | run 10 |
| outline | 1.5 times as tall as wide | 171.18 by 256.77 um | run 10 |
| SLVT share | at most 28% | 7.79% of instances | run 10 |
| scan chains | 16, within 8 flops | chains differ by 1 flop; shift simulation passes on the final netlist | run 10 |
| hold buffers | under 8% of cell area | 5.68% (14,592 buffers) | run 10 |
| static IR drop | 2.4% at the workload's power | VDD 1.59%, VSS 1.85% (estimate: typical-only macro power) | run 10 |
| DRC, LVS | clean | DRC and LVS pass (LVS traced to cell pins, the kit has no device deck); routing check 0 violations | run 10 |

## Sign-off of run 10

`make signoff FLOW_THREADS=12` ran `signoff run signoff/lce.toml -D flow=build/flow
--out build/signoff/lce` in the clone. Its results by check are below, and
runs/10-make-signoff.rst has the tool's lines and the figures against run 09.

| result | checks |
|---|---|
| pass | design, size, equiv, structure, placement, macros, grid, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rtl |
| failed | crossings (a scan lockup latch on the `ctl_clk` reset synchronizer's first stage); clocks (new figures); electrical, ir, routing (only their run 09 rows, which nothing fails under now); record (hold moved) |
| open | bench, coverage, mutants, gatesim, goals (the peak run and the workload's throughput), slack |
| not applicable | lock (the clone has no lock beside it; it passes in the project's own tree), frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults |

Slew, the VSS drop and the M4 markers pass, so the three changes made for them
(the `test_mode` buffers with a 20% slew margin, M5 straps every 2.7 um, and the
metadata macro rows set 0.192 um apart) did what they were for. Hold fell from
-71.6 ps to -8.5 ps at SS and from -54.9 ps to -22.0 ps at FF after a second
hold pass after the tree. Setup at SS is 11.7 ps worse than run 09, on the same
merge table to east request path, now through a 62-load select net with one far
load. Port skew (59.1 ps at SS on 6 registers, 56.4 ps at TT and FF) and clock
slew at TT (132.4 ps on 41 pins) are worse, both on leaves whose few registers
are scattered. The crossings miss comes from the scan reorder after the tree,
which left `u_rst_sync_ctl.stage1` last in its `ctl_clk` run; commit 983f4d5
fixes the reorder for the next run. The record check failed only because hold
moved by more than 2% of the period. `signoff run signoff/lce.toml -D
flow=build/flow/run10 --only lock,slack --record` from the project's own tree
(lock passed, slack open, 22 minutes) then wrote run 10's setup and hold slack
into runs/signoff.csv. It read the pending rows of run 09, since it started
before they were brought up to date, so no run has yet shown every run 10 miss
matched by its new row.

The ECO stage (`make eco`) repairs hold, setup and slew on the routed database,
splits clock leaves with a sink over 70 ps and moves port registers that are far
from the mean clock arrival to a nearby leaf of the same clock. On run 09 its
detailed routing of the changed nets alone read the whole design and outgrew the
memory. It now destroys every signal and clock wire and routes the block again
from the guides (commit 6f0d8c3), which has not been run yet.

## Closed and open

Closed: the specification and review table, the Python reference model, two Murphi
models (both clean at their sizes, and each of ten rule faults caught), the RTL of
every unit at full size, the self-checking testbench with twelve runs, constraints
for the func, shift, capture and bist modes, the flow to GDS with scan stitched after
global placement and reordered by clock leaf after the tree, `ctl_clk` balanced to
`clk`, SRAM clock pins on the register tree, hand-off views (one session a corner),
the placed timing bound, the whole level built by one `make signoff` from a clean
checkout (run 10) with GDS, a full sign-off report in all four modes and the own
checks on its final netlist, routing with no markers, static IR drop, and data slew.
The own checks on run 10's final netlist: scan shift through all 16 chains,
four-state reset, BIST through the TAP with done and pass for all 11 macros, all
pass, and the layout figures pass but for the instance count (128,506).

Open, each in signoff/pending with its figure: throughput of the uncompressed peak mix
and of the workload, a target that three rounds of RTL changes have not met (at that
mix `e_wd` is busy every cycle, and a store still waits for an older read of its line
until the read's east grant, a rule that the Murphi model checks), the size (about two
and a half times the 50,000-instance estimate, most of it line-wide registers), the
metadata channel bound of the design review, which stays open because the ports are
fixed, and run 10's misses in slack, clocks and crossings. Coverage runs in CI and
stays open while the peak run fails; mutants join CI once every bench run passes.
Next: the ECO stage on run 10 with its whole-block routing (about 2 hours), with a
scan order fix for the crossings miss, and then the next full run with the reorder
fix of commit 983f4d5.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for the Murphi models. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench and coverage under `signoff` (lock, design, bench, coverage), model tests, flow through global placement with its checks, `signoff --early` on the placed database |
| `make bench` | `signoff run signoff/lce.toml --only lock,design,bench` |
| `make model` | both Murphi models with rumur (outside CI) |
| `make synth floorplan place cts route final` | the flow stages, a database after each (`FLOW_BUILD=` gives a separate build folder) |
| `make eco ECO_FROM=... FLOW_BUILD=...` | clock leaf and port register moves, slew, hold and setup repair on a routed run, in a build folder of its own, then the final report and GDS (both folders given as absolute paths) |
| `make handoff` | LEF, Liberty for each corner (one session each), netlist, SPEF, GDS, mode SDCs and chain order in build/flow/handoff |
| `make handoff-views` | the hand-off views alone, for a run built by other targets |
| `make sources` | the bump feed points of `[power] sources` from the floorplan, into signoff/lce.sources.toml |
| `make own-checks` | scan shift, four-state reset, BIST on the netlist, layout figures |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, `signoff run` of every check, and the own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | behavioural models of the two SRAM macros |
| tb/ | the top-level testbench |
| model/ | the Python reference model and the Murphi models |
| constraints/ | SDC by mode |
| flow/ | OpenROAD-flow-scripts settings, hooks and the floorplan script |
| scripts/ | scan swap and stitch, the project's own checks |
| signoff/ | sign-off limits (locked), configuration and open items |
| runs/ | run table and run records |
| doc/ | specification, interface, design review, integration notes |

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

The block is **not signed off**. Run 11 (runs/11-tree-margins.rst) rebuilt the
whole level on a new machine whose build folder started empty: synthesis to GDS
with `FLOW_THREADS=12` from the flow of commit 59e4be1 (RTL of commit 0f573ae,
unchanged since run 09), 5 h 30 min, 3 h 15 min of it in detailed routing,
then `signoff run` of every check, split into four `--only` runs side by side so
that they would end within the session, and the project's own checks. Commit
59e4be1 splits long clock leaves after the tree, gives SRAM inputs 20 ps more
hold margin in the tree stage's repair, and repairs setup to 25 ps after the tree
and global routing. Against run 10, setup at SS went from -36.1 ps on 120
endpoints to -18.6 ps on 22, hold at SS and TT passes, hold at FF went from
-22.0 ps on 248 endpoints to -17.1 ps on 15, clock slew at TT from 132.4 ps on
41 pins to 71.5 ps on 14, port skew at SS from 59.1 ps on 6 registers to 57.1 ps
on 42, and the crossings miss is gone.
The rtl check, which passed on run 10, fails on run 11: register names of this
machine's synthesized netlist do not pair with the RTL's (below). Each miss
stands in signoff/pending with run 11's figure, and the rows that nothing fails
under now are removed. Run 10 (runs/10-make-signoff.rst) stays the last build
of the level by one `make signoff` from a clean checkout. CI (`make ci`) passed
on a fresh clone of commit 7f75e36 and was not run since; coverage is part of
its bench step and is open there while the peak run fails.

**RTL freeze** was declared at commit d5b88db. Commits 77f3500 and 0f573ae came
after it, each for a group named in a placed report (runs 07 and 08). Later RTL
changes need a reason from a report, a review or a failing test.

The table gives the customer's targets against what has been measured.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | -18.6 ps setup at sign-off, func SS, 22 endpoints (not met) | run 11 |
| placed timing bound | -47 ps | -11.4 ps at detailed placement, ideal clocks (met) | run 10 |
| hold | 0 ps slack | met at SS and TT; -17.1 ps at FF on 15 endpoints, at SRAM pins from the BIST registers (not met) | run 11 |
| store throughput | 4.0 cycles a line | 4.074 workload, 4.138 uncompressed peak (not met) | bench |
| read return throughput | 4.0 cycles a line | 4.012 workload, 4.159 uncompressed peak (not met) | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency | 7 cycles | 7 | bench |
| placed instances | about 50,000 | 129,437 in the final database, taps and fill left out (not met) | run 11 |
| utilization at the start | 48% | 47.97% | run 11 |
| outline | 1.5 times as tall as wide | 171.18 by 256.77 um | run 11 |
| SLVT share | at most 28% | 8.42% of instances | run 11 |
| scan chains | 16, within 8 flops | chains differ by 1 flop; shift simulation passes on the final netlist | run 11 |
| hold buffers | under 8% of cell area | 6.00% (15,471 buffers) | run 11 |
| static IR drop | 2.4% at the workload's power | VDD 1.59%, VSS 1.74% (estimate: typical-only macro power) | run 11 |
| DRC, LVS | clean | DRC and LVS pass (LVS traced to cell pins, the kit has no device deck); routing check 0 violations | run 11 |

## Sign-off of run 11

Four `signoff run signoff/lce.toml -D flow=build/flow/run11 --only ...` runs,
side by side, ran every check of the configuration once; runs/11-tree-margins.rst
has the grouping, the tool's lines and the figures against run 10.

| result | checks |
|---|---|
| pass | lock, design, size, equiv, structure, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions |
| failed | rtl (register names of the synthesized netlist do not pair with the RTL's); crossings and slack only on pending rows that nothing fails under now |
| open | bench, coverage, mutants, gatesim, goals (the peak run and the workload's throughput), slack (setup at SS, hold at FF), clocks (port skew, clock slew at TT) |
| not applicable | frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record (figures written, not compared) |

Setup at SS misses on 22 endpoints of the merge table to east request group,
the group of runs 09 and 10. Hold at FF misses on 15 endpoints at SRAM pins from the BIST
registers, which lost the tree stage's extra SRAM margin to setup repair after
global routing.
Clock slew at TT fell from 132.4 ps on 41 pins to 71.5 ps on 14 with the leaf
split after the tree; port skew fell only from 59.1 to 57.1 ps at SS and now
misses on 42 registers rather than 6.
The rtl check pairs registers by name: this machine's synthesis named
`u_comp.c1_lane`, an unpacked array of 16 twenty-bit structs, as
`c1_lane[0..1][0..159]` where the check's reading of the RTL has
`c1_lane[0..15][0..19]` (and so for some other arrays of structs), and left 807
registers with generated names; 1,713 names are unpaired. Run 10's synthesis of
the same RTL and scripts paired. The synthesized and final netlists are proved
equal by the equiv check and pass every bench run but the peak in gatesim; the
cause in synthesis is not yet found.

The ECO stage (`make eco`) repairs hold, setup and slew on the routed database,
splits clock leaves with a sink over 70 ps and moves port registers that are far
from the mean clock arrival to a nearby leaf of the same clock. It now keeps the
wires of every net that repair leaves alone and routes only the changed ones
(runs/12-eco-incremental.rst). On run 11 its repair took setup at SS from
-18.6 to -1.6 ps in its own timing and kept the wires of 127,801 of 131,548
nets, but the router's incremental pass still visits every tile of the block,
and it passed the 24 GB that the run was allowed at a tenth of the block, so
the stage has still not been run to its end and no ECO database has been
signed off.

## Closed and open

Closed: the specification and review table, the Python reference model, two Murphi
models (both clean at their sizes, and each of ten rule faults caught), the RTL of
every unit at full size, the self-checking testbench with twelve runs, constraints
for the func, shift, capture and bist modes, the flow to GDS with scan stitched after
global placement and reordered by clock leaf after the tree, `ctl_clk` balanced to
`clk`, SRAM clock pins on the register tree, hand-off views (one session a corner),
the placed timing bound, the whole level built by one `make signoff` from a clean
checkout (run 10) with GDS, a full sign-off report in all four modes and the own
checks on its final netlist, routing with no markers, static IR drop, data slew,
hold at SS and TT and the scan chains' clock-domain crossings (run 11). The own
checks on run 11's final netlist: scan shift through all 16 chains, four-state
reset, BIST through the TAP with done and pass for all 11 macros, all pass, and the
layout figures pass but for the instance count (129,437).

Open, each in signoff/pending with its figure: throughput of the uncompressed peak mix
and of the workload, a target that three rounds of RTL changes have not met (at that
mix `e_wd` is busy every cycle, and a store still waits for an older read of its line
until the read's east grant, a rule that the Murphi model checks), the size (about two
and a half times the 50,000-instance estimate, most of it line-wide registers), the
metadata channel bound of the design review, which stays open because the ports are
fixed, the rtl check's register pairing on this machine's synthesis, and run 11's
misses in slack and clocks. Coverage runs in CI and stays open while the peak
run fails; mutants join CI once every bench run passes. Next: the cause of the
register names in synthesis; the ECO stage's routing on run 11, which needs
more memory than one incremental pass of the router got in run 12;
clock gate enables, which after global routing were the worst setup endpoints
because a gate's clock pin arrives some 290 ps before its registers' (cloning each
gate near its registers is one way); and a full run with the hold repair after
global routing (flow/pre_global_route.tcl), which in the global-route step
from run 11's tree database took the SRAM inputs at FF from -12.2 to
+25.5 ps.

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

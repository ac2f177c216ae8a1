# cannock-lce

cannock-lce is the line compression engine of one L2 slice of a data-center GPU. It
sits between the slice (west edge) and the memory fabric (east edge), compresses
128-byte lines on their way east with zero, repeated-value and base-delta encodings,
restores them on their way west, and keeps each line's encoding in a four-way metadata
cache. It is one flat block in ASAP7 at a 943 ps core clock, with eleven SRAM macros,
full scan, March C- memory BIST under an IEEE 1149.1 TAP, and an AXI4-Lite register
port. The specification, the interface specification of the ports and registers, the
design review and the integration notes are in doc/.

![Run 06 after detailed routing, M6 and M7](runs/06-routed.png)

## Status

The block is **not signed off**. Run 06 (RTL of commit e45efe1) is the first run
through detailed routing to GDS, and `signoff run` has been run on it in full, at
commit 1d90793 (the configuration was unchanged at 004fe0a); the results and misses are
below and in signoff/pending.
The RTL has moved on by three commits since run 06, each for a placed report: run 09
places the RTL of commit 0f573ae within the placed bound and passed the tree and global
routing, but its detailed routing did not fit in this session beside the sign-off run,
so no GDS of the current RTL exists yet. Bench figures come from `signoff run
signoff/lce.toml --only lock,design,bench` on commit 0f573ae. CI (`make ci`) passed
on a fresh clone of commit 1d90793 in 30 minutes.

**RTL freeze** was declared at commit d5b88db. Commits 77f3500 and 0f573ae came
after it, each for a group named in a placed report (runs 07 and 08). Later RTL
changes need a reason from a report, a review or a failing test.

The table gives the customer's targets against what has been measured.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | -84.0 ps setup at sign-off, func SS, 730 endpoints (not met) | run 06 |
| placed timing bound | -47 ps | -38.7 ps at detailed placement, ideal clocks (met in this placement) | run 09 |
| hold | 0 ps slack | -85.5 ps at SS (a scan input port), -64.3 ps at FF on scan inputs; 403 endpoints at FF (not met) | run 06 |
| store throughput | 4.0 cycles a line | 4.074 workload, 4.138 uncompressed peak (not met) | bench |
| read return throughput | 4.0 cycles a line | 4.012 workload, 4.159 uncompressed peak (not met) | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency | 7 cycles | 7 | bench |
| placed instances | about 50,000 | 126,054 in the final database, taps and fill left out (not met) | run 06 |
| utilization at the start | 48% | 48.05% | run 06 |
| outline | 1.5 times as tall as wide | 170.64 by 255.96 um | run 06 |
| SLVT share | at most 28% | 7.29% of instances | run 06 |
| scan chains | 16, within 8 flops | 1,425 or 1,426 flops each; shift simulation passes on the final netlist | run 06 |
| hold buffers | under 8% of cell area | 4.87% | run 06 |
| static IR drop | 2.4% at the workload's power | VDD passes, VSS 3.06% (estimate: typical-only macro power) (not met) | run 06 |
| DRC, LVS | clean | DRC and LVS pass (DRC on 94 of 468 windows; LVS traced to cell pins, the kit has no device deck); the routing check finds 3 M4 spacing markers | run 06 |

## Sign-off of run 06

`signoff run signoff/lce.toml -D flow=build/flow/run06 --record` ended in SIGNOFF FAIL with
the results below, and wrote runs/signoff.csv.
Structure and crossings failed on missing configuration (the lockup latches and the
crossing entries); with those added at commit e7504d1 both pass on run 06 (`--only
structure,crossings`).

| result | checks |
|---|---|
| pass | lock, design, size, equiv, placement, macros, grid, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, structure and crossings (after e7504d1) |
| not applicable | frozen, rebuilt, levels, faults, antenna (the kit has no antenna rules), record (its figures were written by this run) |
| open or failed | bench, goals, coverage, mutants and gatesim (the peak run and the workload's throughput), slack, clocks, electrical, routing (3 M4 spacing markers at SRAM pins, left by the router), rtl (run 06 is older than the RTL), ir |

The misses in slack are setup at SS (-84.0 ps, the merge output select that commit
77f3500 copies per word), hold on scan inputs at every corner, and in capture mode
the resets, which reached every register within one 943 ps cycle; capture now bounds
them by the 10 ns shift period (commit e7504d1). A slack-only run with those
constraints was stopped at landing; its capture report at SS, read before then, has
-84.0 ps on the merge output select and no reset path among the misses. Clocks
misses port skew on `clk` (80 ps against 47 ps, 14 of 3,563 port registers) and clock
slew at TT on 34 pins (150 ps against 60 ps). Electrical misses slew on the
`test_mode` port net, which the flow's case analysis kept out of buffering. The ECO
stage (`make eco`) was started on run 06: from extraction that gave sign-off's
figures to 0.1 ps, it inserted 3,564 hold buffers and brought its own view to
-5.4 ps hold and +0.1 ps setup, and was stopped in detailed routing for memory and
time, so no figure after the ECO has been signed off.

## Closed and open

Closed: the specification and review table, the Python reference model, two Murphi
models (both clean at their sizes, and each of ten rule faults caught), the RTL of
every unit at full size, the self-checking testbench with twelve runs, constraints
for the func, shift, capture and bist modes, the flow to GDS with scan stitched after
global placement and reordered by clock leaf after the tree, `ctl_clk` balanced to
`clk`, SRAM clock pins on the register tree, hand-off views (one session a corner),
the placed timing bound (run 09), and the project's own checks, run on run 06's final
netlist: scan shift through all 16 chains, four-state reset, BIST through the TAP
with done and pass for all 11 macros, all pass; the layout figures pass but for the
instance count.

Open, each in signoff/pending with its figure: throughput of the uncompressed peak mix
and of the workload (at that mix `e_wd` is busy every cycle, so each lost store cycle
is permanent), the size (about two and a half times the 50,000-instance estimate,
most of it line-wide registers), the metadata channel bound of the design review,
which stays open because the ports are fixed, and run 06's sign-off misses above.
The coverage and mutant checks cannot run while the peak run fails, so they are not
in CI yet. Next: detailed routing of run 09 with the current RTL, the ECO stage on
it, and a sign-off run of the result.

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
| `make eco ECO_FROM=... FLOW_BUILD=...` | timing and slew repair on a routed run, in a build folder of its own, then the final report and GDS (started once on run 06, not yet finished) |
| `make handoff` | LEF, Liberty for each corner (one session each), netlist, SPEF, GDS, mode SDCs and chain order in build/flow/handoff |
| `make handoff-views` | the hand-off views alone, for a run built by other targets |
| `make sources` | the bump feed points of `[power] sources` from the floorplan, into signoff/lce.sources.toml |
| `make own-checks` | scan shift, four-state reset, BIST on the netlist, layout figures |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, `signoff run` of every check, and the own checks |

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

# cannock-lce

cannock-lce is the line compression engine of one L2 slice of a data-center GPU. It
sits between the slice (west edge) and the memory fabric (east edge), compresses
128-byte lines on their way east with zero, repeated-value and base-delta encodings,
restores them on their way west, and keeps each line's encoding in a four-way metadata
cache. It is one flat block in ASAP7 at a 943 ps core clock, with eleven SRAM macros,
full scan, March C- memory BIST under an IEEE 1149.1 TAP, and an AXI4-Lite register
port. The specification, the interface specification of the ports and registers, the
design review and the integration notes are in doc/.

![Run 09 after detailed routing, M6 and M7](runs/09-routed.png)

## Status

Run 10 is the first build of the whole level by one `make signoff`, from a
fresh clone of commit 6b0c955 (RTL of commit 0f573ae). It reached GDS with no
routing markers, and its sign-off run had not finished when this status was
written; runs/10-make-signoff.rst has the figures so far. The rest of this
section describes run 09 until run 10's record is complete.

The block is **not signed off**. Run 09 takes the current RTL (commit 0f573ae) through
detailed routing to GDS, and `signoff run` has been run on it in full at commit 2b2a5f3.
It ended in SIGNOFF FAIL; the results are below, each miss stands in signoff/pending
with run 09's figure, and the rows that the run found no longer applied are removed.
The project's own checks pass on run 09's final netlist but for the instance count.
Run 06 (RTL of commit e45efe1) was the first full pass, and its record stays in runs/.
Bench figures come from the sign-off run of run 09 on commit 2b2a5f3. CI (`make ci`)
passed on a fresh clone of commit 1d90793 in 30 minutes; coverage joined its bench step
later (commit 6b443e3) and is open there while the peak run fails.

The whole level has not been rebuilt by one `make signoff` from a clean checkout. Run
09 was built stage by stage with the same flow targets, from committed files and a
frozen copy of the RTL of commit 0f573ae, and the sign-off run and own checks were run
by hand on its results. The floorplan and grid changes that came after run 09
(commits 84a3761 and 1489758) have been through the CI flow steps (floorplan, global
placement with its checks, `signoff --early`) in a scratch build, and not yet through
routing.

**RTL freeze** was declared at commit d5b88db. Commits 77f3500 and 0f573ae came
after it, each for a group named in a placed report (runs 07 and 08). Later RTL
changes need a reason from a report, a review or a failing test.

The table gives the customer's targets against what has been measured.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | -24.4 ps setup at sign-off, func SS, 19 endpoints (not met) | run 09 |
| placed timing bound | -47 ps | -38.7 ps at detailed placement, ideal clocks (met) | run 09 |
| hold | 0 ps slack | -71.6 ps at SS, -54.9 ps at FF, all on scan inputs; 301 endpoints at FF (not met) | run 09 |
| store throughput | 4.0 cycles a line | 4.074 workload, 4.138 uncompressed peak (not met) | bench |
| read return throughput | 4.0 cycles a line | 4.012 workload, 4.159 uncompressed peak (not met) | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency | 7 cycles | 7 | bench |
| placed instances | about 50,000 | 124,776 in the final database, taps and fill left out (not met) | run 09 |
| utilization at the start | 48% | 47.97% | run 09 |
| outline | 1.5 times as tall as wide | 171.18 by 256.77 um | run 09 |
| SLVT share | at most 28% | 8.07% of instances | run 09 |
| scan chains | 16, within 8 flops | chains differ by 1 flop; shift simulation passes on the final netlist | run 09 |
| hold buffers | under 8% of cell area | 4.38% | run 09 |
| static IR drop | 2.4% at the workload's power | VDD passes, VSS 2.52% (estimate: typical-only macro power) (not met) | run 09 |
| DRC, LVS | clean | DRC and LVS pass (DRC on 94 of 468 windows; LVS traced to cell pins, the kit has no device deck); the routing check finds 3 M4 spacing markers | run 09 |

## Sign-off of run 09

`signoff run signoff/lce.toml -D flow=build/flow/run09 --record` took 109 minutes and
wrote runs/signoff.csv. Its results by check are below, and runs/09-full-pass.rst has
the tool's lines, the figures against run 06 and the causes.

| result | checks |
|---|---|
| pass | lock, design, size, equiv, structure, crossings, placement, macros, grid, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions |
| failed | rtl, slack, clocks (new figures and rows of run 06 that no longer applied; rows brought up to date since) |
| open | bench, coverage, mutants, gatesim, goals (the peak run and the workload's throughput), routing, ir, electrical |
| not applicable | frozen, rebuilt, levels, faults, antenna (the kit has no antenna rules), record (its figures were written by this run) |

The rtl check passes on its own items, since the layout is of the current RTL. The
misses in slack are setup at SS on 19 endpoints in the merge table (-24.4 ps) and
hold on scan inputs at every corner. Clocks misses port skew on one `clk` register
(49.3 ps against 47.1 ps) and clock slew at TT on 15 pins (121.9 ps against 60 ps),
both on leaves whose few registers are scattered. Electrical misses slew on the
`test_mode` port net, which the flow holds by case analysis, and on the buffer trees
of a few high-fanout nets. The VSS drop peaks at a leaf clock buffer on the last sites
of a row beside a merge macro's halo, where the rail is fed from one side only. The 3
M4 spacing markers sit at the lowest pin of the upper row of metadata macros, which
abutted the row below; the floorplan sets the rows apart from the next full run on.

The ECO stage (`make eco`) repairs hold, setup and slew on the routed database, and
now also splits clock leaves with a sink over 70 ps and moves port registers that are
far from the mean clock arrival to a nearby leaf of the same clock. On run 09 its
repair placed 2,906 hold buffers, but its detailed routing read the whole design,
reported about two million violations in its first iteration and outgrew the memory,
so it was stopped, as on run 06. No figure after an ECO exists yet.

## Closed and open

Closed: the specification and review table, the Python reference model, two Murphi
models (both clean at their sizes, and each of ten rule faults caught), the RTL of
every unit at full size, the self-checking testbench with twelve runs, constraints
for the func, shift, capture and bist modes, the flow to GDS with scan stitched after
global placement and reordered by clock leaf after the tree, `ctl_clk` balanced to
`clk`, SRAM clock pins on the register tree, hand-off views (one session a corner, of
run 09), the placed timing bound (run 09), GDS and a full sign-off run of the current
RTL (run 09), and the project's own checks on run 09's final netlist: scan shift
through all 16 chains, four-state reset, BIST through the TAP with done and pass for
all 11 macros, all pass; the layout figures pass but for the instance count.

Open, each in signoff/pending with its figure: throughput of the uncompressed peak mix
and of the workload, a target that three rounds of RTL changes have not met (at that
mix `e_wd` is busy every cycle, and a store still waits for an older read of its line
until the read's east grant, a rule that the Murphi model checks), the size (about two
and a half times the 50,000-instance estimate, most of it line-wide registers), the
metadata channel bound of the design review, which stays open because the ports are
fixed, and run 09's sign-off misses above. Coverage runs in CI and stays open while the
peak run fails; mutants join CI once every bench run passes. Next: the next full run, with
the metadata macro rows set apart (commit 84a3761) and M5 straps every 2.7 um for the
rail ends beside the macros (commit 1489758, whose own estimate on run 09 puts the drop
at about a third), then the ECO stage once its detailed routing is understood.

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

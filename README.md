# cannock-lce

cannock-lce is the line compression engine of one L2 slice of a data-center GPU. It
sits between the slice (west edge) and the memory fabric (east edge), compresses
128-byte lines on their way east with zero, repeated-value and base-delta encodings,
restores them on their way west, and keeps each line's encoding in a four-way metadata
cache. It is one flat block in ASAP7 at a 943 ps core clock, with eleven SRAM macros,
full scan, March C- memory BIST under an IEEE 1149.1 TAP, and an AXI4-Lite register
port. The specification, the interface specification of the ports and registers, the
design review and the integration notes are in doc/.

![Layout after the clock tree, run 06](runs/06-first-full-pass.png)

## Status

The block is **not signed off**. The RTL, testbench, constraints for all four modes,
the flow to GDS with its hooks, hand-off views and the project's own checks exist at
full size. Run 06 is the first run meant to reach GDS and the full sign-off run; its
record (runs/06-first-full-pass.rst) gives what it has reached. At this commit it had
passed global routing with no overflow and -42.4 ps of setup slack with global-route
parasitics, and was in detailed routing. Its GDS, the full `signoff run`, the hand-off
views and the own checks on its final netlist have not been run yet. Figures below name their run,
and bench figures come from `signoff run signoff/lce.toml --only lock,design,bench` on
commit d5b88db, whose RTL and bench this README's commit carries.

**RTL freeze** is declared at commit d5b88db. It holds the changes that the
placements of runs 03, 05 and 06 called for, each with its reason in its commit
message. Later RTL changes need a reason from a report, a review or a failing test.

The table gives the customer's targets against what has been measured so far.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | -54.3 ps at detailed placement with ideal clocks; -37.7 ps after the tree's repair, placement parasitics (not met) | run 06 |
| placed timing bound | -47 ps | -38.7 ps at detailed placement, ideal clocks (commit 0f573ae; met in this placement) | run 09 |
| hold at FF | 0 ps slack | -80 ps on one scan input after the tree's repair, in the flow's own view (sign-off not yet run) | run 06 |
| store throughput | 4.0 cycles a line | 4.074 workload, 4.138 uncompressed peak (not met) | bench |
| read return throughput | 4.0 cycles a line | 4.012 workload, 4.159 uncompressed peak (not met) | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency | 7 cycles | 7 | bench |
| placed instances | about 50,000 | 126,001 after the tree, taps left out (not met) | run 06 |
| utilization at the start | 48% | 48.05% | run 06 |
| outline | 1.5 times as tall as wide | 170.64 by 255.96 um | run 06 |
| SLVT share | at most 28% | 6.81% of instances | run 06 |
| scan chains | 16, within 8 flops | 1,425 or 1,426 flops each | run 06 |
| hold buffers | under 8% of cell area | 4.88% after the tree | run 06 |
| static IR drop | 2.4% at the workload's power | not measured yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Closed and open

Closed: the specification and review table, the Python reference model, two Murphi
models (both clean at their sizes, and each of ten rule faults caught), the RTL of
every unit at full size, the self-checking testbench with twelve runs, constraints
for the func, shift, capture and bist modes, the flow with scan stitched after global
placement and reordered by clock leaf after the tree, `ctl_clk` balanced to `clk`,
SRAM clock pins on the register tree, and the project's own checks (scan shift,
four-state reset, BIST on the netlist, layout figures).

Open, each in signoff/pending with its figure: throughput of the uncompressed peak mix
and of the workload (three changes took the peak from 4.747 / 4.438 to 4.138 / 4.159;
at that mix `e_wd` is busy every cycle, so each lost store cycle is permanent), placed
timing against the -47 ps bound, the size (about two and a half times the
50,000-instance estimate, most of it line-wide registers), and the metadata channel
bound of the design review (about 4.13 cycles a line with incompressible data at full
rate in both directions), which stays open because the ports are fixed. The coverage
and mutant checks of sign-off cannot run while the peak run fails, so they are not
in CI yet. The full sign-off run of run 06 and the own checks on its final netlist
are the next results.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for the Murphi models. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench under `signoff` (lock, design, bench), model tests, flow through global placement with its checks, `signoff --early` on the placed database |
| `make bench` | `signoff run signoff/lce.toml --only lock,design,bench` |
| `make model` | both Murphi models with rumur (outside CI) |
| `make synth floorplan place cts route final` | the flow stages, a database after each (`FLOW_BUILD=` gives a separate build folder) |
| `make handoff` | LEF, Liberty for each corner (one session each), netlist, SPEF, GDS, mode SDCs and chain order in build/flow/handoff |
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

# cannock-lce

cannock-lce is the line compression engine of one L2 slice of a data-center GPU. It
sits between the slice (west edge) and the memory fabric (east edge), compresses
128-byte lines on their way east with zero, repeated-value and base-delta encodings,
restores them on their way west, and keeps each line's encoding in a four-way metadata
cache. It is one flat block in ASAP7 at a 943 ps core clock, with eleven SRAM macros,
full scan, March C- memory BIST under an IEEE 1149.1 TAP, and an AXI4-Lite register
port. The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and chip integration is described in doc/integration.rst.

![Placed layout, run 02](runs/02-placement-after-rtl-timing.png)

## Status

The block is **not signed off**. The RTL, testbench, constraints for all four modes
and the flow through detailed placement exist at full size; clock tree, routing,
GDS and the full sign-off run have not been done. Layout figures come from run 02
(runs/02-placement-after-rtl-timing.rst), which placed the RTL of commit b14e980 at
32 lanes. Bench figures come from `signoff run signoff/lce.toml --only lock,design,bench`
on commit aa1faae (16 lanes), whose RTL and bench this README's commit carries.

The table gives the customer's targets against what has been measured so far.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | WNS -222 ps, TNS -348 ns at detailed placement, ideal clocks (not met) | run 02 |
| hold at FF | 0 ps slack | -10 ps with ideal clocks (not judged before the tree) | run 02 |
| store throughput | 4.0 cycles a line | 4.041 workload, 4.747 uncompressed peak (not met) | bench |
| read return throughput | 4.0 cycles a line | 4.083 workload, 4.438 uncompressed peak (not met) | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency | 7 cycles | 7 | bench |
| placed instances | about 50,000 | 106,828 (not met) | run 02 |
| utilization at the start | 48% | 48% at floorplan, 49.2% after placement | run 02 |
| outline | 1.5 times as tall as wide | 166.32 by 249.48 um | run 02 |
| SLVT share | at most 28% | 8.6% of instances | run 02 |
| scan chains | 16, within 8 flops | 1,323 or 1,324 flops each, 6 lockup latches | run 02 |
| hold buffers | under 8% of cell area | not measured (no clock tree yet) | |
| static IR drop | 2.4% at the workload's power | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed: the specification and review table, the Python reference model, two Murphi
models (both clean at their sizes, and each of ten rule faults caught), the RTL of
every unit at full size, the self-checking testbench with twelve runs, constraints
for the func, shift, capture and bist modes, the flow through detailed placement with
scan stitched, and the project's own checks (scan shift, four-state reset, BIST on
the netlist, layout figures).

Open: timing (the state-write merge after a fill, the compressor's input select and
the east ready input are the worst paths of run 02), the size (about twice the
50,000-instance estimate, most of it line-wide registers), throughput of the
uncompressed peak mix (a read held behind an open merge entry stalls the in-order read
queue), clock trees, routing, GDS and the hand-off views, the full sign-off run, and
the items in signoff/pending. The metadata channel bound of the design review (about
4.13 cycles a line with incompressible data at full rate in both directions) stays
open, because the ports are fixed.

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
| `make synth floorplan place` | the flow stages, a database after each |
| `make own-checks` | scan shift, four-state reset, BIST on the netlist, layout figures |
| `make signoff` | the full sign-off run |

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

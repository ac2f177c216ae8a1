# cannock-lce

cannock-lce is the line compression engine of one L2 slice of a data-center GPU. It
sits between the slice (west edge) and the memory fabric (east edge), compresses
128-byte lines on their way east with zero, repeated-value and base-delta encodings,
restores them on their way west, and keeps each line's encoding in a four-way metadata
cache. It is one flat block in ASAP7 at a 943 ps core clock, with eleven SRAM macros,
full scan, March C- memory BIST under an IEEE 1149.1 TAP, and an AXI4-Lite register
port. The specification, the interface specification of the ports and registers, the
design review, the integration notes and the production test description are in doc/.

![Run 15 after detailed placement, standard cells coloured by unit](runs/15-placed-units.png)

The picture is run 15's placed block on the current RTL, 180 um wide and 270 um
tall: the six metadata macros along the north edge and the five merge macros along
the south edge (cyan), the pins of each edge in black (west data and east data on
the long edges, the register port, TAP, clocks and resets on the north edge, scan on
the south edge), and the cells of the west interface (blue), compressor (green),
merge unit (red), decompressor (orange), east interface (purple), metadata cache
(brown), ORT (pink), CSR, TAP and BIST (olive) and repair buffers without a unit
(grey). It was drawn by scripts/unit_picture.py.

## Status

The block is **not signed off**, and the RTL is not frozen. The architecture plan's
revision (section 8) reopened the RTL: `e_wd` is now 512 bits with a 64-bit strobe,
`e_rr` 1,024 bits with one line a beat, the decompressor takes a line a cycle, a
full store joins an open merge entry of its line, reads are paced to `w_rr`, the
west return staging holds three lines and a merge entry is freed when its merged
line goes to the compressor. The level has been synthesized and placed on that RTL
(runs 13 and 15) but not routed. The last routed database with a full sign-off
report is still run 11 (RTL of commit 0f573ae, the old east widths). Its sign-off
figures remain in signoff/pending and in the table below as the last measured
layout figures, and they do not describe the current RTL.

Run 15 (runs/15-revised-rtl-placement.rst) synthesized and placed commit 020f076, the
last commit that changes RTL: 124,062 cells, a die of 179.82 by 269.73 um, and
-127.7 ps of setup at detailed placement against the -47 ps bound, on an east port
id that still reaches the decompressor through logic, on metadata paths that
`lce_meta.sv` has had since run 10 and on two gate enables. Its tree stage built
the tree (clock gates 60 ps ahead of their registers, `ctl_clk` within 9.1 ps of
`clk`) and was stopped in its setup repair at -85.8 ps, to end within the session. Run 13 (runs/13-gate-clones-east-widths.rst)
is the first placement of the widened channels and of the clock gate clones. CI
(`make ci`) passed on a fresh clone of commit 020f076 (48 min, 4 passed, 0 failed),
beside run 15. Later commits change documents, records, open items, the bump feed
points and the picture script only.

The table gives the customer's targets against what has been measured. Bench figures
are of commit 020f076 with seed 1, and every other figure names its run.

| target | limit | measured | source |
|---|---|---|---|
| store throughput | 4.0 cycles a line | workload 4.019, peak 4.090, joins 4.205, mixed 4.000 (not met) | bench |
| read return throughput | 4.0 cycles a line | workload 4.004, peak 4.033, joins 4.017, mixed 4.000 (not met) | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency | 7 cycles | 7 | bench |
| placed timing bound | -47 ps | -127.7 ps at detailed placement, ideal clocks, TNS -32.7 ns (not met) | run 15 |
| core clock at SS, 0.63 V, 100 C | 943 ps | -18.6 ps setup at sign-off, 22 endpoints (old RTL, not met) | run 11 |
| hold | 0 ps slack | met at SS and TT; -17.1 ps at FF on 15 endpoints (old RTL, not met) | run 11 |
| outline | 1.5 times as tall as wide, at most 48,000 um2 | 179.82 by 269.73 um, 48,503 um2 (not met) | run 15 |
| utilization at the start | 48% | 47.97% | run 15 |
| planned size | about 130,000 placed instances | 124,062 synthesized cells; run 11's growth would give about 144,000 (not yet measured) | run 15 |
| SLVT share | at most 28% | 8.42% of instances (old RTL) | run 11 |
| scan chains | 16, within 8 flops | 26,116 flops in 16 chains of 1,632 to 1,633, 10 lockup latches (stitched at placement) | run 15 |
| hold buffers | under 8% of cell area | 6.00% (old RTL) | run 11 |
| static IR drop | 2.4% at the workload's power | VDD 1.59%, VSS 1.74% (estimate, old RTL and half-partial workload) | run 11 |
| DRC, LVS | clean | pass (old RTL; LVS traced to cell pins, the kit has no device deck) | run 11 |

## Changes since run 11

| change | commits | effect |
|---|---|---|
| east channels widened, decompressor a line a cycle, stalls fixed by the stall account | becf15a to b176e5c | peak run from 4.694 / 4.236 to 4.090 / 4.033 cycles a line, mixed run passes; every functional run passes |
| stall account in the bench, peak workload, joins run (design review DR-22), ordering sweep (DR-21) | 4449d39 to fefe2f1 | causes of every lost store and return cycle, inferred at the ports |
| RTL timing of the new decompressor and east write units | 794ed22 to fb1dab9 | the port-to-register and port-to-gate paths of run 13's placement (-167 ps) rebuilt |
| register names of synthesis | 7b0925b, e72c9ee | arrays keep their words' names and state machines their encoding, so the rtl check can pair them |
| clock gates cloned beside their registers | 8a8d4fb | a gate's clock pin leads its registers by about 60 ps, not 187 (run 13) |
| clock tree plan in the specification | c4b5c29 | structure, buffers, gate clones, SRAM pins and targets at SS |
| hold repair after the setup repair at global routing | 50b58a5 | on run 11's tree, SRAM inputs at FF from -12.2 to +25.5 ps with 757 buffers |
| ECO stage routes only the changed nets | dad0b47 | repair on run 11: setup -18.6 to -1.6 ps (own timing), 3,747 nets changed; its routing passed 24 GB at a tenth of the block and was stopped |
| hand-off views read back, chain order and TAP map for the test team | ee84d48 to 0490513 | `make handoff-views` on run 11: HANDOFF CHECK PASS in 66 min |
| layout picture by unit | 39f2977 | the picture above |

## Closed and open

Closed: the specification and review table, the Python reference model, two Murphi
models (both clean at their sizes, and each of ten rule faults caught), the RTL of
every unit at full size with the revised east channels, the self-checking testbench
with twelve runs and its stall account, constraints for the func, shift, capture and
bist modes, the flow to GDS with scan stitched after global placement and reordered
by clock leaf after the tree, clock gates cloned beside their registers, `ctl_clk`
balanced to `clk`, SRAM clock pins on the register tree, hand-off views with their
read-back, the chain order and TAP map for the test team, the whole level built by one
`make signoff` from a clean checkout (run 10, old RTL), and on run 11 (old RTL)
routing with no markers, DRC, LVS, static IR drop, data slew, hold at SS and TT, the
crossings and the own checks on its final netlist (scan shift through all 16 chains,
four-state reset, BIST through the TAP with done and pass for all 11 macros).

Open, each in signoff/pending with its figure and cause:

- Throughput of the peak, joins and workload runs. Three rounds of RTL changes since run 11
  took the peak from 4.694 / 4.236 to 4.090 / 4.033 cycles a line. What is
  left is merge entries all taken: an entry lives about 54 cycles against the 64
  that 16 entries cover at full rate, because old-line fetches wait on `e_rr` behind
  read returns that the fabric's latency spread bunches while `w_rr` drains at
  exactly its rate. Coverage and mutants wait for every bench run to pass.
- The outline, 1% over its goal, after the west return staging's third line slot and
  the decompressor's select copies.
- The level on the current RTL: routing, sign-off and the own checks on its final
  netlist have not been run. Run 11's misses (setup at SS, hold at FF, port skew at
  the port registers, clock slew at TT, and the rtl check's register names, whose
  cause is fixed in synthesis) stand until then.
- The ECO stage's routing, which needs about 45 GB in the router's incremental pass,
  and detailed routing's first-pass markers (58% on M2 in the densest logic, run 11),
  whose experiment is given in runs/12-eco-incremental.rst.

Next: placement and the tree on the current RTL until the placed bound is met, then
one `make signoff` from a clean checkout; the merge entries' lifetime for the peak
runs; and the area of the west return staging.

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
| `make lint` | Verilator lint of the RTL |
| `make model` | both Murphi models with rumur (outside CI) |
| `make synth floorplan place cts route final` | the flow stages, a database after each (`FLOW_BUILD=` gives a separate build folder) |
| `make eco ECO_FROM=... FLOW_BUILD=...` | clock leaf and port register moves, slew, hold and setup repair on a routed run in a build folder of its own, routing only the changed nets, then the final report and GDS (both folders as absolute paths) |
| `make handoff` | the flow to GDS, then `make handoff-views` |
| `make handoff-views` | GDS, LEF, Liberty and SPEF for each corner (one session each), netlist, a stand-alone SDC for each mode, chain order and TAP map in build/flow/handoff, then `make handoff-check` |
| `make handoff-check` | each view read back by the tool that consumes it |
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
| flow/ | OpenROAD-flow-scripts settings, hooks, the floorplan and hand-off scripts |
| scripts/ | scan swap and stitch, clock gate clones, the project's own checks, hand-off checks, pictures |
| signoff/ | sign-off limits (locked), configuration and open items |
| runs/ | run table and run records |
| doc/ | specification, interface, design review, integration notes, production test |

# cannock-lce

cannock-lce is the line compression engine of one L2 slice of a data-center GPU. It
sits between the slice (west edge) and the memory fabric (east edge), compresses
128-byte lines on their way east with zero, repeated-value and base-delta encodings,
restores them on their way west, and keeps each line's encoding in a four-way metadata
cache. It is one flat block in ASAP7 at a 943 ps core clock, with eleven SRAM macros,
full scan, March C- memory BIST under an IEEE 1149.1 TAP, and an AXI4-Lite register
port. The specification, the interface specification of the ports and registers, the
design review, the integration notes and the production test description are in doc/.

![Run 20 after global routing, standard cells coloured by unit](runs/20-global-route-units.png)

The picture is run 20's block after global routing, on the frozen RTL, 179 um wide
and 269 um tall: the six metadata macros along the north edge and the five merge
macros along the south edge (cyan), the pins of each edge in black (west data and
east data on the long edges, the register port, TAP, clocks and resets on the north
edge, scan on the south edge), and the cells of the west interface (blue), compressor
(green), merge unit (red), decompressor (orange), east interface (purple), metadata
cache (brown), ORT (pink), CSR, TAP and BIST (olive), clock buffers (black) and
repair buffers without a unit (grey). It was drawn by scripts/unit_picture.py.

## Status

The block is **not signed off**. The RTL is frozen at commit de99553: 122,434
synthesized cells, and a die of 179.28 by 268.92 um (48,212 um2) at 48.08% starting
utilization and 1.5:1, 0.4% over the outline goal of 48,000 um2 (run 20). The
revision of the architecture plan (section 8) is in it: `e_wd` 512 bits with a 64-bit
strobe, `e_rr` 1,024 bits with one line a beat, a decompressor that takes a line a
cycle, full stores joining open merge entries, reads paced to `w_rr`, three west
return staging lines, and the timing rebuilds of runs 15 to 19.

Run 20 (runs/20-timing-met-at-global-route.rst) met timing at global routing with
the flow's own constraints and parasitics: +13.8 ps of setup at SS and +2.8 ps of
hold at FF, no overflow, 140,318 instances and hold buffers at 4.05% of cell area.
Its detailed routing was lost with the machine it ran on. Run 22
(runs/22-clean-rebuild.rst) rebuilt the frozen RTL by `make signoff` from an empty
build folder on a new machine, with the flow of commit 570dfb5: every figure to
global routing equals run 20's (placement -177.9 ps, global routing +13.8 ps setup and
+2.8 ps hold) in about an hour, so the flow repeats exactly at its pinned 7 threads.
Its detailed routing was stopped after 3 h 22 min, in its fourth pass with 4,764
markers left, since it could not end within the session; no sign-off figure yet
describes the frozen RTL. The last routed
database with a full sign-off report is still run 11 (RTL of commit 0f573ae, the old
east widths); its figures remain in signoff/pending and in the table below, marked
as the old RTL's. Runs 16 to 19 placed the RTL changes that led to run 20, and run 17
measured the router's memory on run 11's database. CI (`.ci/run`, which calls `make ci`) passed on a fresh
clone of commit 6fc4533, with an empty HOME and the flow on 7 threads (22 min, 4 passed,
0 failed); later commits change the README only.

The table gives the customer's targets against what has been measured. Bench figures
are of commit de99553 with seed 1, and every other figure names its run: run 20 is the RTL of commit de99553 with the flow of commit a067f6c, whose figures to global routing run 22 (the same RTL, flow of commit 570dfb5) repeated exactly, and run 11 is the old RTL of commit 0f573ae.

| target | limit | measured | source |
|---|---|---|---|
| store throughput | 4.0 cycles a line | workload 4.019, peak 4.090, joins 4.205, mixed 4.000 (not met) | bench |
| read return throughput | 4.0 cycles a line | workload 4.004, peak 4.033, joins 4.017, mixed 4.000 (not met) | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency | 7 cycles | 7 | bench |
| placed timing bound | -47 ps | -177.9 ps at detailed placement, ideal clocks, TNS -34.8 ns (not met) | run 20 |
| core clock at SS, 0.63 V, 100 C | 943 ps | +13.8 ps at global routing (flow's figure); -18.6 ps at sign-off, 22 endpoints (old RTL, not met) | run 20; run 11 |
| hold | 0 ps slack | +2.8 ps at FF at global routing (flow's figure); -17.1 ps at FF at sign-off (old RTL, not met) | run 20; run 11 |
| outline | 1.5 times as tall as wide, at most 48,000 um2 | 179.28 by 268.92 um, 48,212 um2 (not met) | run 20 |
| utilization at the start | 48% | 48.08% | run 20 |
| planned size | about 130,000 placed instances | 122,434 synthesized cells, 140,318 instances at global routing | run 20 |
| SLVT share | at most 28% | 8.42% of instances (old RTL) | run 11 |
| scan chains | 16, within 8 flops | 26,104 flops in 16 chains of 1,631 to 1,632 (after the tree) | run 20 |
| hold buffers | under 8% of cell area | 4.05% at global routing | run 20 |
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
| RTL timing rebuilds for the path groups of runs 15 to 19 | 2cdd8be to de99553 | TNS at placement from -32.7 ns (run 15) to -5.13 ns (run 19); timing met at global routing (run 20) |
| `e_rr_valid` and `e_rr_ready` at the middle of the east data span | 41f1e26 | `e_rr_valid` to the decompressor's select copies from -67.0 to -5.3 ps at placement (runs 18, 19) |
| hold repair with the kit's HB cells, traded for plain buffers on failing setup paths; plain buffers after global routing | 1355f83, 53e9e3d, a067f6c | hold buffers 14,625 to 8,959, hold at the tree stage from -73.4 to +13.8 ps (runs 15, 20) |
| split clock leaves fed beside the leaf buffer | 1355f83 | no register behind a split leaf 138 ps late, as in run 15 |
| detailed routing's first passes on 14-gcell tiles, layer adjustments at global routing | 0e53c05 to 07d76dc | first-pass memory growth to a fifth of the block 9.7 GB against 22.3 GB (run 17 probes) |
| `e_wd_last` reset | de99553 | the four-state reset simulation of the RTL passes again |
| flow pinned at 7 threads | 24a1b09 | run 22 repeats run 20 exactly to global routing on another machine |
| third full routing pass on the router's 7-gcell tiles | 570dfb5 | the pass took 86 min (run 20: a fifth of the block in 56 min on 14-gcell tiles), but the router grew to 42.2 GB (run 22) |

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
- The outline, 0.4% over its goal (48,212 against 48,000 um2, run 20), after the west
  return staging's third line slot and the decompressor's select copies.
- The placed timing bound: -177.9 ps at placement in run 20, whose tree stage and
  global routing then met timing. The same decompressor structure placed from -18.3
  to -134.5 ps in runs 19 to 21, so the bound reads the placer's spread as much as
  the RTL.
- The level on the frozen RTL: detailed routing, sign-off and the own checks on its
  final netlist have not been completed. Run 22's routing left 37,245, 7,762 and
  6,386 markers after its first three passes, spread over the whole block. A third of
  those that outlast the first passes are signal wires against the VDD and VSS via
  stacks from the M2 rails to the M5 straps, which stand every 2.7 um; the largest
  other group is M2 end-of-line keep-out at the pins of scan flops and OA211x2 cells in
  clusters at about 70% local utilization. Run 11's misses (setup at SS, hold at FF,
  port skew at the port registers, clock slew at TT, and the rtl check's register
  names, whose cause is fixed in synthesis) stand until then.
- The ECO stage's routing, which needed about 45 GB in the router's incremental pass
  on run 11. Its passes now run on 28-gcell tiles and were checked only on the
  platform's small design (run 17).

Next: the core M5 straps at the kit's 5.4 um away from the row ends beside macro
halos (a probe on run 22's database halved the supply markers of the first routing
pass, 5,229 to 2,518, and took its count from 37,245 to 32,410), the third full
routing pass back within the machine's memory, then detailed routing and one
`make signoff` of the frozen RTL from a clean checkout, the ECO stage on that routed
database, and the merge entries' lifetime for the peak runs.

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

# cannock-lce

cannock-lce is the line compression engine of one L2 slice of a data-center GPU. It
sits between the slice (west edge) and the memory fabric (east edge), compresses
128-byte lines on their way east with zero, repeated-value and base-delta encodings,
restores them on their way west, and keeps each line's encoding in a four-way metadata
cache. It is one flat block in ASAP7 at a 943 ps core clock, with eleven SRAM macros,
full scan, March C- memory BIST under an IEEE 1149.1 TAP, and an AXI4-Lite register
port. The specification, the interface specification of the ports and registers, the
design review, the integration notes and the production test description are in doc/.

![Run 26 routed, standard cells coloured by unit](runs/26-routed-units.png)

The picture is run 26's routed block (its swap ECO's database), on the frozen RTL, 179 um wide and 269 um
tall: the six metadata macros along the north edge and the five merge macros along
the south edge (cyan), the pins of each edge in black (west data and east data on the
long edges, the register port, TAP, clocks and resets on the north edge, scan on the
south edge), and the cells of the west interface (blue), compressor (green), merge
unit (red), decompressor (orange), east interface (purple), metadata cache (brown),
ORT (pink), CSR, TAP and BIST (olive), clock buffers (black) and repair buffers
without a unit (grey). It was drawn by scripts/unit_picture.py.

## Status

The block is **not signed off**. The RTL is frozen at commit de99553: 122,434
synthesized cells, and a die of 179.28 by 268.92 um (48,212 um2) at 48.08% starting
utilization and 1.5:1, 0.4% over the outline goal of 48,000 um2 (run 20). The
revision of the architecture plan (section 8) is in it: `e_wd` 512 bits with a 64-bit
strobe, `e_rr` 1,024 bits with one line a beat, a decompressor that takes a line a
cycle, full stores joining open merge entries, reads paced to `w_rr`, three west
return staging lines, and the timing rebuilds of runs 15 to 19.

Run 23 (runs/23-routed-signoff.rst) is the first routed database of the frozen RTL.
It continued run 22's build folder from global routing, whose inputs are unchanged,
with the routing schedule of commit 8fff225: detailed routing ended with no marker
after five passes (37,245, 7,762, 306, 3, 0) in 2 h 23 min on 14 threads, against
run 22's 3 h 22 min and 4,764 markers when it was stopped. The sign-off command on
run 23 passed placement, grid, equivalence, LVS, DRC, crossings, power, static drop
(VDD 1.67%, VSS 1.92% against 2.4%, estimates), parasitics, electrical, corners and routing,
and missed slack by -1.9 ps of setup at SS on one endpoint and -0.8 ps of hold at FF
on two. The threshold-voltage ECO (`make eco-swap`, commit d11a188) swapped three
cells on the routed database without touching a wire, and the sign-off command's
slack check then passed in every mode and corner: setup +6.0 ps at SS, hold +5.1 ps
at FF. The own checks (scan shift through all 16 chains, four-state reset, BIST
through the TAP for all 11 macros, layout figures) passed on both final netlists,
and the hand-off views of the ECO's database (GDS, LEF, Liberty and SPEF for each
corner, netlist, stand-alone constraints for each mode, chain order, TAP map) were
built and read back with `HANDOFF CHECK PASS` in 41 minutes.
Since commit 5919458, `make signoff` signs off the swap ECO's database
(build/signoff-db) and runs the sign-off command beside the hand-off views and the
own checks. Run 24 is the first `make signoff` from a clean checkout of that commit
(runs/24-clean-signoff.rst). Its databases after placement, the tree stage and
global routing are identical, byte for byte, to run 22's, and its routed and final
databases, final netlist and swap ECO netlist to run 23's: detailed routing gave the
same five marker counts (37,245 to 0) in 3 h 26 min on shared cores, and the swap
ECO the same three swaps (setup +6.0 ps at SS, hold +5.1 ps at FF after it). Its
sign-off command stopped after four checks (lock, size, placement, structure, all
passed) when the machine's working session ended, and its views and own checks with
it; the run 23 ECO figures stand for the same database.
Run 25 (runs/25-tree-port-skew.rst) probed two clock tree changes, kept in commit
3965de0: a buffer for each SRAM clock pin in place of a place on a register leaf,
and repeaters for the far sinks of long trunk nets. From run 22's placement, at
global routing, the `clk` port registers then lie from -36.4 to +38.9 ps of the
mean arrival of all `clk` registers at SS (none over the 47.15 ps limit), where
run 22 had -27.7 to +70.3 ps and 22 over, with setup +11.2 ps and hold +2.5 ps and
no overflow; at the tree stage no clock pin is over 60 ps of slew at TT (run 22: 7,
worst 78.6 ps). These were the project's own readings of an unrouted probe.

Run 26 (runs/26-clean-signoff-tree.rst) is `make signoff SIGNOFF_ARGS=--record` from
a clean checkout of commit deac0b6, with the tree changes; during the run the worktree
moved to commit 5411a35, whose later commits change only the testbench, CI and the
documents, not the flow's inputs. Its databases equal run 25's at the tree stage
(sha1) and its figures at global routing; detailed routing ended with no marker after
seven passes in 2 h 33 min (42.0 GB peak, no swap); the swap ECO swapped 15 cells and
took setup from -21.8 to +6.9 ps at SS and hold from +0.2 to +5.2 ps at FF. On the
ECO's database the project's own readings put the `clk` port registers at -38.9 to
+36.8 ps from the mean of all `clk` registers at SS (none over 47.15 ps; run 23: 37
over, up to +73.8 ps) and no clock pin over 60 ps of slew at TT (worst 32.6 ps; run
23: 13, worst 94.3 ps). By 12:30 the sign-off command had passed lock, size,
placement, structure, grid, design, equivalence, rtl, DRC, macros, LVS, parasitics,
electrical, power, slack (84 of 84 items, every mode and corner), corners, crossings
and static drop (VDD 1.68%, VSS 1.91% against 2.4%, estimates), with bench, coverage,
mutants and gate-level open on throughput as listed; routing, clocks, sdc,
constrained, exceptions, goals and the record ended at 14:16: routing, sdc,
constrained and exceptions passed; the clocks check failed only because its nine port
skew and four TT slew rows in signoff/pending had nothing under them (no port skew or
clock slew miss in any mode or corner), so those rows are removed; goals stay open on
the workload store figure and the outline. The verdict was `SIGNOFF FAIL` (22 passed;
failed: clocks, for the stale rows; open: bench, coverage, mutants, gatesim, goals). The hand-off
views of the ECO's database were built and read back (`HANDOFF CHECK PASS`, each
mode's figures equal to the database's), and the own checks passed on it (scan shift
through all 16 chains, four-state reset, BIST through the TAP, layout figures).

The testbench's stimulus used to follow the order in which the simulator ran the
processes that one clock edge wakes. That is why run 23's final netlist gave other
throughput figures than the RTL and the synthesized netlist, which had stood open as
a gate-level difference of unknown cause. Four causes were removed (commits 7b0100a,
1b8efc9): one random stream shared by every process, queue entries and settings
taken at the edge at which they changed, two draws in one expression, and draws in
branches of conditionals that Verilator evaluates on both sides. A new check,
scripts/bench_order_check.sh, builds the bench plain and with coverage and compares
every port in every cycle of all twelve runs; it failed on the bench with only the
first cause removed and passes now, and it runs in CI. The sign-off command's
gate-level runs now repeat the RTL's figures exactly on both netlists. The figures
moved within their seed-to-seed spread, and the mixed run now misses by 3 cycles in
4,096 (specification, section 2.4).

CI (`.ci/run`, which calls `make ci`) passed on a fresh clone of commit 5411a35, with
an empty HOME and the flow on 4 threads, beside run 26's sign-off (5 passed, 0
failed); the commits after it change the documents, the run records, the pending
rows and add scripts/chain_table.py (not called by CI).

The table gives the customer's targets against what has been measured. Bench figures
are of the frozen RTL (commit de99553) with seed 1 and the bench of commit 1b8efc9,
and every other figure names its run: run 26 is the clean `make signoff` of the tree
changes and "run 26 ECO" its swap ECO's database; run 20 is
the RTL of commit de99553 with the flow of commit a067f6c, whose figures to global
routing run 22 (flow of commit 570dfb5) repeated exactly; run 23 is run 22's global
route routed with the flow of commit 8fff225, and "run 23 ECO" its swap ECO of commit
d11a188; run 11 is the old RTL of commit 0f573ae.

| target | limit | measured | source |
|---|---|---|---|
| store throughput | 4.0 cycles a line | workload 4.030, peak 4.035, joins 4.199, mixed 4.000 (not met); means of seeds 1 to 20: 4.029, 4.078, 4.261, 4.000 | bench |
| read return throughput | 4.0 cycles a line | workload 4.000, peak 4.053, joins 4.045, mixed 4.003 (not met); means of seeds 1 to 20: 4.001, 4.054, 4.017, 4.003 | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency | 7 cycles | 7 | bench |
| placed timing bound | -47 ps | -177.9 ps at detailed placement, ideal clocks, TNS -34.8 ns (not met) | run 20 |
| core clock at SS, 0.63 V, 100 C | 943 ps | +6.9 ps after the swap ECO, sign-off slack check passed in every mode (run 26 ECO); -21.8 ps before it (run 26) | run 26 ECO |
| hold | 0 ps slack | +5.2 ps at FF after the swap ECO, sign-off slack check passed in every mode (run 26 ECO); +0.2 ps before it | run 26 ECO |
| outline | 1.5 times as tall as wide, at most 48,000 um2 | 179.28 by 268.92 um, 48,212 um2 (not met) | run 20 |
| utilization at the start | 48% | 48.08% | run 26 ECO |
| planned size | about 130,000 placed instances | 122,434 synthesized cells, 139,643 instances routed | run 26 ECO |
| SLVT share | at most 28% | 5.75% of instances | run 26 ECO |
| scan chains | 16, within 8 flops | 26,104 flops in 16 chains of 1,631 to 1,632, shift simulated on the final netlist | run 26 ECO |
| hold buffers | under 8% of cell area | 3.79% (8,269 buffers) | run 26 ECO |
| static IR drop | 2.4% at the workload's power | VDD 1.68%, VSS 1.91% (estimate: typical-only SRAM views) | run 26 ECO |
| DRC, LVS | clean | pass (LVS traced to cell pins, the kit has no device deck) | run 26 ECO |
| clock port skew | 5% of the period (47.15 ps) | `clk` port registers -38.9 to +36.8 ps from the mean at SS, own reading; no miss in the sign-off's clocks check | run 26 ECO |
| clock slew at TT | 60 ps | worst 32.6 ps of 27,520 clock pins, own reading; no miss in the sign-off's clocks check | run 26 ECO |
| detailed routing | no marker | 0 markers after 7 passes, 2 h 33 min, 42.0 GB peak | run 26 |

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
| two every-net routing passes, then the router's marker schedule, on 14 threads | 8fff225 | detailed routing to 0 markers in 2 h 23 min and five passes (run 23), where run 22 was stopped after 3 h 22 min with 4,764 |
| scan trace through HB delay cells; `e_rr_last` listed as an unread input; read-back of an unannotated port | 30da04e, 79a672c, d7e26d7 | chain order for the test team and the hand-off read-back on a routed run whose hold repair used HB cells |
| threshold-voltage ECO on the routed database (`make eco-swap`) | d11a188 | 3 swaps, no wire touched: sign-off slack from -1.9 / -0.8 ps to +6.0 / +5.1 ps (run 23 ECO) |
| `make signoff` on the swap ECO's database (`make signoff-db`), sign-off command beside the hand-off views and own checks | 5919458 | the database that signs off is the one that `make signoff` builds; the views no longer add an hour to it (run 24) |
| a buffer for each SRAM clock pin; repeaters for far trunk sinks | 3965de0 | port registers at global routing from -27.7 / +70.3 ps (22 over) to -36.4 / +38.9 ps (none over) at SS; TT clock slew at the tree stage from 78.6 to 32.1 ps at the worst (run 25, not routed) |
| testbench stimulus free of the simulator's process order; bench order check in CI | 7b0100a, 1b8efc9, 5411a35 | RTL, synthesized and final netlists give the same throughput figures; run 23's gate-level difference explained |

## Closed and open

Closed: the specification and review table, the Python reference model, two Murphi
models (both clean at their sizes, and each of ten rule faults caught), the RTL of
every unit at full size with the revised east channels, the self-checking testbench
with twelve runs and its stall account, constraints for the func, shift, capture and
bist modes, the flow to GDS with scan stitched after global placement and reordered
by clock leaf after the tree, clock gates cloned beside their registers, `ctl_clk`
balanced to `clk`, SRAM clock pins on the register tree, hand-off views with their
read-back, the chain order and TAP map for the test team, and the whole level built by
one `make signoff` from a clean checkout (run 10, old RTL). On the frozen RTL (run 23
and its swap ECO): detailed routing with no marker in 2 h 23 min, setup and hold in
every mode and corner, electrical limits, DRC, LVS, equivalence with the synthesized
netlist, the rtl check's pairing of every register with the RTL, crossings, static IR
drop, power, the grid and macro checks, and the own checks on the final netlist (scan
shift through all 16 chains, four-state reset, BIST through the TAP with done and pass
for all 11 macros, utilization, SLVT share, hold buffers, chain balance), and the
hand-off views, chain order and TAP map of the ECO's database, each read back.

Open, each in signoff/pending with its figure and cause:

- Throughput of the peak, joins, mixed and workload runs. Three rounds of RTL changes
  since run 11 took the peak from 4.694 / 4.236 to about 4.04 to 4.09 cycles a line
  (4.035 / 4.053 at seed 1 with the present bench). What is left is merge entries all
  taken: an entry lives about 54 cycles against the 64 that 16 entries cover at full
  rate, because old-line fetches wait on `e_rr` behind read returns that the fabric's
  latency spread bunches while `w_rr` drains at exactly its rate. The mixed run misses
  by 3 cycles in 4,096 (10 of 20 seeds pass). Coverage and mutants wait for every
  bench run to pass, and the gate-level runs fail on the same three runs with exactly
  the RTL's figures.
- The outline, 0.4% over its goal (48,212 against 48,000 um2, run 20), after the west
  return staging's third line slot and the decompressor's select copies.
- The placed timing bound: -177.9 ps at placement in run 20, whose tree stage and
  global routing then met timing, as did runs 23 and 26 after the swap ECO. The same
  decompressor structure placed from -18.3 to -134.5 ps in runs 19 to 21, so the
  bound reads the placer's spread as much as the RTL.
- The clocks check with the stale rows removed has not been run again; run 26's
  clocks check found no port skew or clock slew miss.
- The full ECO stage (`make eco`), which repairs with buffers and routes the changed
  nets: on run 23 its routing pass visits every tile and had done a fifth of the block
  in about 21 minutes, so it was stopped. The swap ECO served runs 23 and 26.

Release 1.0 is not stated: the block is not signed off (throughput and outline).

Next: one `signoff run --only clocks` on run 26's ECO database with the clock rows
removed; then the merge entries' lifetime for the peak runs, and release 1.0 on
run 26 if it stays the best database.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for the Murphi models. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench and coverage under `signoff` (lock, design, bench, coverage), the bench order check, model tests, flow through global placement with its checks, `signoff --early` on the placed database |
| `make bench` | `signoff run signoff/lce.toml --only lock,design,bench` |
| `make ci-bench-order` | scripts/bench_order_check.sh: the bench built plain and with line coverage, every port it drives or reads compared in every cycle of the twelve bench runs (its stimulus must not follow the simulator's process order) |
| `scripts/seed_sweep.sh BENCH` | mean throughput figures of the four throughput runs over seeds 1 to 20, from a compiled bench |
| `make lint` | Verilator lint of the RTL |
| `make model` | both Murphi models with rumur (outside CI) |
| `make synth floorplan place cts route final` | the flow stages, a database after each (`FLOW_BUILD=` gives a separate build folder) |
| `make eco-swap ECO_FROM=... FLOW_BUILD=...` | threshold-voltage swaps on the worst setup and hold paths of a routed run, in a build folder of its own, keeping every wire, then the final report and GDS |
| `make eco ECO_FROM=... FLOW_BUILD=...` | clock leaf and port register moves, slew, hold and setup repair on a routed run in a build folder of its own, routing only the changed nets, then the final report and GDS (both folders as absolute paths) |
| `make signoff-db` | the flow to GDS, then `make eco-swap` from build/flow into build/signoff-db: the database that signs off |
| `make handoff` | `make signoff-db`, then `make handoff-views` on build/signoff-db |
| `make handoff-views` | GDS, LEF, Liberty and SPEF for each corner (one session each), netlist, a stand-alone SDC for each mode, chain order and TAP map in FLOW_BUILD/handoff, then `make handoff-check` |
| `make handoff-check` | each view read back by the tool that consumes it |
| `make sources` | the bump feed points of `[power] sources` from the floorplan, into signoff/lce.sources.toml |
| `make own-checks` | scan shift, four-state reset, BIST on the netlist, layout figures |
| `make signoff` | from a clean checkout: `make signoff-db`, then `signoff run` of every check on build/signoff-db (10 cores, log in build/signoff/lce.out) beside the hand-off views and then the own checks on the same database; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |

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

# cannock-lce

cannock-lce is the line compression engine of one L2 slice of a data-center GPU. It
sits between the slice (west edge) and the memory fabric (east edge), compresses
128-byte lines on their way east with zero, repeated-value and base-delta encodings,
restores them on their way west, and keeps each line's encoding in a four-way metadata
cache. It is one flat block in ASAP7 at a 943 ps core clock, with eleven SRAM macros,
full scan, March C- memory BIST under an IEEE 1149.1 TAP, and an AXI4-Lite register
port. The specification, the interface specification of the ports and registers, the
design review, the integration notes and the production test description are in doc/.

![Run 29 routed, standard cells coloured by unit](runs/29-routed-units.png)

The picture is run 29's routed block (before the ECOs), 179.82 um wide and 269.73 um tall: the six metadata
macros along the north edge and the five merge macros along the south edge (cyan), the
pins of each edge in black (west data and east data on the long edges, the register
port, TAP, clocks and resets on the north edge, scan on the south edge), and the cells
of the west interface (blue), compressor (green), merge unit (red), decompressor
(orange), east interface (purple), metadata cache (brown), ORT (pink), CSR, TAP and
BIST (olive), clock buffers (black) and repair buffers without a unit (grey). It was drawn by scripts/unit_picture.py.

## Status

The block is **not signed off**: run 29's sign-off command gives SIGNOFF OPEN. Every
check of the layout passes in every mode and corner; what is open is functional
throughput on three bench runs (with coverage, mutants and the gate-level runs that
wait on them), the workload's store figure and the die area, each listed in
signoff/pending. The figures below are of commit 8bc0631 (RTL) and its run 29, whose
sign-off step ran at commit 2777347 (later commits change only the documents, the
pending rows and the sign-off target's reading of the verdict).

The RTL is at commit 8bc0631. Since the frozen RTL of commit de99553 it has five
mends: the drain's flush, the BIST grant and the META_LOAD start wait for the west
ports to close, a flush started for a drain that was cleared no longer counts for a
later one, the merge table's old-code query asks first the entries whose code the
metadata buffer holds (the lowest entry no longer blocks the others), and a held read
that the gathered store waits for changes places with the next read, or moves to the
back of the read queue when the store waits for the next read too, so that reads of
other lines pass any number of held reads. The testbench has a directed case for each
that fails on the RTL before its mend (specification, section 8.2).

Run 29 (runs/29-read-queue-signoff.rst) is `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 8bc0631, moved forward during detailed routing to commit
d67ad48, whose only flow change is the buffer ECO's slew step. It has the power grid and
bump feeds of commit 12dce66 (one bump array at the requirements' 50 um pitch, VDD and
VSS alternating; M8 and M9 straps 1.8 um on 6 um) and the SRAM macros' check derates of
commit b48979c. It passed global routing with no overflow and setup -6.6 ps at SS and
hold +1.3 ps at FF (scripts/stage_timing.tcl), and detailed routing ended with no marker
after seven passes in 3 h 3 min. The routed database misses setup by 12.9 ps at SS and
hold by 2.6 ps at FF in the buffer ECO's own reading, with no pin over the slew limit.
In `make signoff-db` the buffer ECO inserted 2 hold buffers and routed their 4 nets in
one round (2 markers after the wide pass, none after the next), and the swap ECO's 10
threshold-voltage swaps then gave setup +5.3 ps at SS and hold +5.6 ps at FF. The
first sign-off step on that database was stopped by the end of a working session; it
was run again on the saved database (about 1 h 50 min on 10 jobs). The sign-off
command passed 23 checks, among them slack (worst setup +5.3 ps at SS, worst hold +4.9
ps at FF; estimates), electrical, DRC, LVS, equivalence, crossings, static drop,
clocks, routing, sdc, constrained and exceptions; the hand-off views were written and
read back (`HANDOFF CHECK PASS`), and the own checks passed on the sign-off database
(`OWN CHECKS PASS`). runs/signoff.csv is that run's record.

## Targets and results

The table gives the customer's targets against what has been measured. Bench figures
are of the RTL of commit 8bc0631 with seed 1, with the means of seeds 1 to 20
(scripts/seed_sweep.sh); they equal those of commit c679dd3. Every other figure is run
29's: the sign-off command's on the sign-off database where it measures the target,
else the flow's or the own checks'. Timing, power and IR figures rest on the
typical-only SRAM views, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| store throughput | 4.0 cycles a line | workload 4.020, peak 4.035, joins 4.220, mixed 4.000 (not met); means 4.032, 4.077, 4.264, 4.000 | bench |
| read return throughput | 4.0 cycles a line | workload 4.000, peak 4.053, joins 4.000, mixed 4.003 (not met); means 4.001, 4.052, 4.004, 4.003 | bench |
| read return latency | 5 cycles | 3 | bench |
| full-store latency (metadata hit) | 7 cycles | 7 | bench |
| placed timing bound | -47 ps | -75.1 ps at detailed placement, ideal clocks, TNS -1.91 ns (not met) | run 29 |
| core clock at SS, 0.63 V, 100 C | 943 ps | +5.3 ps on the sign-off database, every mode (sign-off slack check, pass; estimate); -12.9 ps on the routed database before the ECOs | run 29 |
| hold | 0 ps slack | +4.9 ps at FF, +14.2 ps at TT, +23.2 ps at SS on the sign-off database, every mode (sign-off slack check, pass; estimate); -2.6 ps at FF before the ECO's 2 hold buffers | run 29 |
| outline | 1.5 times as tall as wide, at most 48,000 um2 | 179.82 by 269.73 um, 48,503 um2 (not met) | run 29 |
| utilization at the start | 48% | 48.09% | run 29 |
| planned size | about 130,000 placed instances | 123,609 synthesized cells, 141,357 instances routed | run 29 |
| SLVT share | at most 28% | 5.48% of instances (own checks, sign-off database) | run 29 |
| scan chains | 16, within 8 flops | 16 chains of 1,632 to 1,633 flops, shift simulated through all 16 on the sign-off database's netlist | run 29 |
| hold buffers | under 8% of cell area | 3.84% (8,475 buffers, own checks, sign-off database) | run 29 |
| static IR drop | 2.4% at the workload's power | VDD 1.30%, VSS 1.31% with the 50 um bump array at 104.8 mW (sign-off ir check, pass; estimate: typical-only SRAM power) | run 29 |
| DRC, LVS | clean | pass on run 29's sign-off database (LVS traced to cell pins, the kit has no device deck) | run 29 |
| slew at FF | 320 ps | no pin over the limit (sign-off electrical check, pass) | run 29 |
| clock port skew | 5% of the period (47.15 ps) | `clk` 43.1 ps at SS, 38.2 at TT, 38.7 at FF (sign-off clocks check, pass); clock slew 34.3 ps against 60 | run 29 |
| detailed routing | no marker | 0 markers after 7 passes, 3 h 3 min, 42.8 GB peak; sign-off routing check: no open, short or rule violation | run 29 |

## Closed and open

Closed: the specification and review table, the Python reference model, two Murphi
models, the RTL of every unit at full size, the self-checking testbench with twelve
runs, its directed cases and stall account, constraints for the func, shift, capture
and bist modes, the flow to GDS with scan stitched after global placement and reordered
by clock leaf after the tree, clock gates cloned beside their registers, the hand-off
views with their read-back, and CI (`.ci/run`), which passed on a fresh clone of commit
b12f3c5 with an empty HOME and the flow on 4 threads (5 passed, 0 failed); its
successors change only the README. In run 29
every check of the layout passes in the sign-off command: slack and slew in every mode
and corner, DRC, LVS, equivalence, crossings, static drop, clocks, routing and the
constraint checks, and the own checks pass on the sign-off database.

Open, each in signoff/pending with its figure and cause:

- Throughput of the peak, joins and mixed runs and the workload's store figure. What
  is left is merge entries all taken: an entry lives about 54 cycles against the 64
  that 16 entries cover at full rate. Coverage and mutants wait for every bench run to
  pass, and the gate-level runs fail on the same three runs.
- The outline, 1.0% over its goal (48,503 against 48,000 um2).
- The placed timing bound, -75.1 ps in run 29 (the own stage check; the routed and
  signed-off timing meets).

Release 1.0 is not stated: the block is not signed off.

## The sign-off flow and scripts outside it

`make signoff` runs the flow to GDS, then `make signoff-db`: the buffer ECO (`make eco`,
flow/eco.tcl with flow/eco_slew.tcl, flow/eco_route.tcl and flow/eco_markers.tcl) with
the steps slew and hold at a 5 ps hold margin, from build/flow into build/eco-hold, and
the swap ECO (`make eco-swap`, flow/eco_swap.tcl), from build/eco-hold into
build/signoff-db. The sign-off command, the hand-off views and the own checks then read
build/signoff-db. The buffer ECO splits nets whose routed wire puts a load pin over its
slew limit, repairs slew and hold, legalizes the new and resized cells and routes only
the nets that changed, in rounds: a round that leaves markers moves the ECO's own cells
on the markers' nets and routes those nets again in a session of its own, and the stage
fails if markers remain after the third round. The target prints `MAKE SIGNOFF PASS`
only when every step ran and the sign-off command's verdict is `SIGNOFF PASS`; on
`SIGNOFF OPEN`, which the command gives with exit code 0 when every miss is on the
pending list, it prints `MAKE SIGNOFF OPEN` and fails. To run the sign-off step alone
on a saved sign-off database: `make -o signoff-db -o sources signoff`.

Outside the build and CI:

- The buffer ECO's clock and setup steps (flow/eco_clock.tcl with
  scripts/scan_sync_swap.tcl and scripts/clock_leaf_split.tcl), which `make eco` runs
  when LCE_ECO_STEPS names them (the stage's default is "clock slew hold setup hold").
  They were last run on run 23's routed database with the scripts of commit 30da04e
  (runs/23-routed-signoff.rst); at the present commit they have not been run.
- The routing probes: scripts/route_probe.sh with route_probe.tcl and
  route_eco_probe.tcl, route_global_probe.tcl, route_pdn_probe.py and
  route_strap_probe.tcl, each run by hand on a database copy. They are unchanged since
  commits b08236b (01cc920 for route_probe.tcl, 67f3979 for route_strap_probe.tcl), at
  which runs 17 and 22 used them (runs/17-route-memory.rst, runs/22-clean-rebuild.rst).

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
| `make ci-bench-order` | scripts/bench_order_check.sh: the bench built plain and with line coverage, every port it drives or reads compared in every cycle of the twelve bench runs |
| `scripts/seed_sweep.sh BENCH` | mean throughput figures of the four throughput runs over seeds 1 to 20, from a compiled bench |
| `make lint` | Verilator lint of the RTL |
| `make model` | both Murphi models with rumur (outside CI) |
| `make synth floorplan place cts route final` | the flow stages, a database after each (`FLOW_BUILD=` gives a separate build folder) |
| `make eco-swap ECO_FROM=... FLOW_BUILD=...` | threshold-voltage swaps on the worst setup and hold paths of a routed run, in a build folder of its own, keeping every wire, then the final report and GDS |
| `make eco ECO_FROM=... FLOW_BUILD=...` | the buffer ECO on a routed run, in a build folder of its own: the repair steps that LCE_ECO_STEPS names (clock, slew, hold, setup), routing only the changed nets, then the final report and GDS (`ECO_GDS=` leaves out the GDS) |
| `make signoff-db` | the flow to GDS, then `make eco` with the steps slew and hold from build/flow into build/eco-hold, and `make eco-swap` from there into build/signoff-db: the database that signs off |
| `make handoff` | `make signoff-db`, then `make handoff-views` on build/signoff-db |
| `make handoff-views` | GDS, LEF, Liberty and SPEF for each corner, netlist, a stand-alone SDC for each mode, chain order and TAP map in FLOW_BUILD/handoff, then `make handoff-check` |
| `make handoff-check` | each view read back by the tool that consumes it |
| `make sources` | the bump feed points of `[power] sources` from the floorplan, into signoff/lce.sources.toml |
| `make own-checks` | scan shift, four-state reset, BIST on the netlist, layout figures |
| `make signoff` | from a clean checkout: `make signoff-db`, then `signoff run` of every check on build/signoff-db (log in build/signoff/lce.out) beside the hand-off views and then the own checks on the same database; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |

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

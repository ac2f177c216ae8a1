Run 29: make signoff of the mended read queue, with the buffer ECO in the sign-off database
===========================================================================================

Run 29 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 8bc0631: the read queue's held-read mend (below) on the RTL of
commit c679dd3, the flow and grid of run 28, and ``make signoff-db`` with
the buffer ECO (steps slew and hold, 5 ps hold margin) ahead of the swap
ECO. It started at 15:15 in a new worktree whose build folder was empty,
on the flow's 7 threads and the router's 14. During detailed routing the
worktree was moved forward to commit d67ad48, whose only flow change is
the ECO's slew step of commit ea77c52 (section 2); later commits change
only the documents, the run records and the pending rows.

1 The RTL
---------

A read at the head of the read queue that the gathered store waits for
changed places with entry 1 even when entry 1 was also an older read of
the store's line. Two such reads then changed places at the head until
their merge entry completed, and every read behind them waited. The
ordering run's held-read case now runs with one, two and three held reads
of the line. On the RTL of commit c679dd3 the case with two held reads
failed: reads of other lines took 323 and 332 cycles from acceptance to
their last beat, against 150. With the mend (commit 8bc0631: the head
moves to the back when the store also waits for entry 1) the longest
reads of the three cases take 34, 32 and 32 cycles.

The bench's figures at seed 1 are the same as at commit c679dd3: workload
4.020 / 4.000, peak 4.035 / 4.053, mixed 4.000 / 4.003 and joins 4.220 /
4.000 cycles a line (store / return), read return latency 3 and full-store
latency 7 cycles. scripts/seed_sweep.sh over seeds 1 to 20 gives the same
means on both RTLs: workload 4.032 / 4.001 (20 passing), peak 4.077 /
4.052 (none), mixed 4.000 / 4.003 (11), joins 4.264 / 4.004 (none).

2 The buffer ECO rehearsed on run 28
------------------------------------

Before this run reached its ECO stage, ``make eco`` with the steps "slew
hold" and a 5 ps hold margin was run on run 28's routed database (RTL of
commit c679dd3), followed by ``make eco-swap``:

.. code-block:: text

   eco before: slow   setup    -31.2 ps  hold    -18.8 ps
   eco before: fast   setup    191.4 ps  hold    -10.6 ps
   eco slew: 2 nets changed, 1 more wires destroyed
   eco hold: 50 nets changed, 24 more wires destroyed
   eco after repair: slow   setup    -31.2 ps  hold     24.8 ps
   eco after repair: fast   setup    191.4 ps  hold      5.2 ps
   eco: non-default rules taken off 2474 routed nets
   eco: before round 2 hold36768 moves 2 rows to 109620 173070
   eco swap before: setup slow -31.2 ps, hold fast 5.3 ps, setup fast 191.4 ps, hold slow 9.5 ps
   eco swap after: setup slow 7.7 ps, hold fast 5.3 ps, setup fast 191.4 ps, hold slow 9.5 ps
   eco swap: 14 cells swapped, 6_1_fill.odb written

The first routing round (full pin access, 6 min; one wide pass, 5 min at a
34.6 GB peak, 45 markers, then passes down to 1) left one M2 short between
a kept net and the output of a new hold buffer. That short had stood at
the same place through every in-session round of the earlier ECO script,
even with the buffer moved 2 and 4 rows, because the router keeps a cell
where it first read it in a session. The buffer ECO now runs each later
round in a session of its own (flow/eco_markers.tcl): the buffer moved 2
rows, its nets were routed again on box guides, and round 2 ended with no
marker. The whole buffer ECO took 34 minutes, with the final report.

The swap ECO then closed setup with 14 swaps. The re-extracted database
after both ECOs has no pin over the slew limit in the flow's own reading
(``report_check_types -max_slew``), where run 28's routed database had five
pins 1.4 to 2.5 ps over 320 ps at FF, all loads of one BUFx10 net over a
106 ps wire. repair_design had buffered that net in the slew step. Because
repair_design estimates every net that it visits from placement, the slew
step now first splits each net with a load pin over its limit in the
routed extraction (flow/eco_slew.tcl, commit ea77c52); on run 28 this moved
33 of the net's 65 loads to a new BUFx6f, after which repair_design found
no slew violation (the ECO run up to legalization). The sign-off command
was not run on this rehearsal.

3 Flow to global routing
------------------------

=====================  ==========  =========================================
stage                  time        result
=====================  ==========  =========================================
synthesis              10 min      123,609 cells (run 28: 123,646)
floorplan              2 min       179.82 x 269.73 um, 48.08%
placement              17 min      setup -75.1 ps at SS, ideal clocks, TNS
                                   -1.91 ns (run 28: -95.8 ps, -6.55 ns)
tree stage             32 min      setup repair ended at +15.0 ps against
                                   its 25 ps margin
global routing         30 min      setup -6.6 ps at SS, hold +22.2 ps at SS
                                   and +1.3 ps at FF, no overflow
=====================  ==========  =========================================

The figures at placement and global routing are scripts/stage_timing.tcl
on copies of ``3_place.odb`` (placement parasitics) and ``5_1_grt.odb``
(global route parasitics), with the macros' check derates of 1.10. The
worst placed paths end at the merge table's ``direct_first`` and
``fetch_first`` flags; at global routing the worst setup endpoint is
``u_decomp.sum_low[24][9]`` (-6.6 ps, the only one under 0) and the
nearest hold endpoints are ``u_meta.core_meta_base`` bits (+1.3 ps at FF).
Global routing's own setup repair started at -61.1 ps with 1,423 endpoints
under its 25 ps margin (run 28: -38.4 ps, 678) and ended at +11.7 ps in its
own reading.

Global routing used 51% of M2, 54% of M3, 36% of M4, 37% of M5, 22% of M6
and 13% of M7, with no overflow on any layer.

4 Detailed routing
------------------

Detailed routing started at 16:48 on 14 threads and ended with no marker
after seven passes in 3 h 3 min, at a 42.8 GB peak with no swap space used
(run 28: 3 h 11 min, 44.5 GB).

=====  =========  =========  ================
pass   time       markers    router memory
=====  =========  =========  ================
0      44 min     37,606     30.5 GB peak
1      64 min     7,630      34.2 GB peak
2      49 min     321        41.8 GB peak
3      7 min      21
4, 5   2 min      4
6      11 min     0
=====  =========  =========  ================

5 The ECOs of the sign-off database
-----------------------------------

``make signoff-db`` ran the buffer ECO from 19:58 to 20:20 and the swap
ECO from 20:20. Their own lines:

.. code-block:: text

   eco before: slow   setup    -12.9 ps  hold     23.2 ps
   eco before: fast   setup    201.2 ps  hold     -2.6 ps
   eco steps: slew hold, hold margin 5 ps
   eco slew: 0 nets over the slew limit in the routed extraction split
   eco slew: 0 nets changed, 0 more wires destroyed
   eco hold: 4 nets changed, 0 more wires destroyed
   eco after repair: slow   setup    -12.9 ps  hold     23.2 ps
   eco after repair: fast   setup    201.2 ps  hold      5.6 ps
   eco: non-default rules taken off 2305 routed nets
   eco swap before: setup slow -12.9 ps, hold fast 5.6 ps, setup fast 201.2 ps, hold slow 23.2 ps
   eco swap after: setup slow 5.3 ps, hold fast 5.6 ps, setup fast 201.2 ps, hold slow 23.2 ps
   eco swap: 10 cells swapped, 6_1_fill.odb written

The routed database had no load pin over its slew limit and two hold
endpoints under 0 at FF; repair_timing put one hold buffer on each. The
first routing round routed their 4 nets with full pin access: 2 markers
after the wide pass (4 min, 34.9 GB peak) and none after the next, so no
later round ran. The swap ECO's 10 swaps then closed setup in its reading.

``make own-checks`` on the routed database before the ECOs (build/flow)
passed (``OWN CHECKS PASS``): scan shift through all 16 chains, four-state
reset and BIST through the TAP on the routed netlist, and these figures:

================================  ==================  ===================
figure                            run 29 (routed)     run 28 (routed)
================================  ==================  ===================
utilization                       48.09%              48.09%
placed instances                  141,357             141,560
SLVT share                        5.47%               5.13%
hold buffers                      8,473, 3.84% area   8,736, 3.95% area
scan chains                       16 of 1,632/1,633   16 of 1,632/1,633
``clk`` port insertion at SS      367.3 to 449.6 ps,  361.8 to 435.1 ps,
                                  mean 411.0 ps       mean 405.5 ps
================================  ==================  ===================

The ``clk`` port registers lie -43.7 to +38.6 ps from their mean, inside
5% of the period (47.15 ps).

6 Sign-off
----------

The first sign-off command on build/signoff-db (started about 20:35,
beside the hand-off views, on 10 jobs) had passed slack, electrical, DRC
and rtl among others when the working session ended, which stopped it
and the hand-off views before a verdict. Its slack and electrical
results removed the pending rows lce:slack:*, lce:electrical:slew/* and
routed_hold.

The step was then run again on the saved build/signoff-db from the
checkout at commit 2777347 (whose later commits change only the
documents and pending rows): the sign-off command with ``--record`` on 10
jobs from 22:21 to about 00:12 (the routing check last, 6,644 s), and
beside it ``make handoff-views`` and then ``make own-checks`` on the same
database. The recipe of ``make signoff`` was run; its hand-off and own
checks steps were run again by hand on the same database, since the
first call was made with ``make -n``, under which make runs a recipe line
that calls ``$(MAKE)`` but only prints the sub-makes' commands. The
sign-off command's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size, structure, placement, design, grid, crossings (13 of 13),
         macros (11 of 11), equiv (6 of 6), power (5 of 5), parasitics,
         electrical (25 of 25), slack (84 of 84), corners (17 of 17),
         lvs (7 of 7), drc (3 of 3), rtl (6 of 6), ir (2 of 2),
         exceptions (3 of 3), clocks (44 of 44), constrained (33 of 33),
         sdc (40 of 40), routing (6 of 6)
   OPEN  coverage     1 of 2 items passed
   OPEN  bench        14 of 17 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      18 of 24 items passed
   OPEN  goals        3 of 5 items passed
         fail bench_store_cycles_per_line: 4.02 (at most 4)
         fail die_area_um2: 48503 (at most 48000)
   N/A   rebuilt, frozen, antenna, levels, faults, record
   SIGNOFF OPEN lce (not signed off): 23 passed; open: bench, coverage,
         mutants, gatesim, goals

Every check of the layout passes. What is open is each on the pending
list: the peak, joins and mixed runs on throughput (bench, and gatesim on
both netlists with exactly the RTL's figures), coverage and mutants,
which wait for every bench run to pass, the workload's store figure
4.020 cycles a line and the die area 48,503 um2. The record wrote 19
figures to runs/signoff.csv.

Figures of the sign-off command (estimates, since they rest on the
typical-only SRAM views):

=====================  ======================================================
item                   figure
=====================  ======================================================
setup                  +5.3 ps at SS, ``fetch_first[0]`` of the merge table
                       to ``e_req_addr[12]``; +141.1 ps at TT, +200.7 ps at FF
hold                   +4.9 ps at FF, +14.2 ps at TT, +23.2 ps at SS
static drop            VDD 1.295% (9.07 mV), VSS 1.309% (9.16 mV), against
                       2.4%, worst at ``lce_macro_clock_15``; 135 VDD and
                       125 VSS bump points
``clk`` port skew      43.1 ps at SS, 38.2 ps at TT, 38.7 ps at FF against
                       47.15 ps (4,426 port registers; mean 410.6 ps at SS)
clock slew             34.3 ps at TT against 60 ps
routing                0 of 141,989 signal nets open, 0 shorts, 0
                       violations, none above M7; 1.226 m of wire
power                  104.8 mW on the workload run at TT
=====================  ======================================================

Worst slack of the sign-off timing, in the func, capture and bist modes
alike (shift has the same hold figures and setup above +835 ps):

======  ==========  =========
corner  setup       hold
======  ==========  =========
SS      +5.3 ps     +23.2 ps
TT      +141.1 ps   +14.2 ps
FF      +200.7 ps   +4.9 ps
======  ==========  =========

The hand-off views (``make handoff-views``) were written in one session
for each corner and each mode and read back (``HANDOFF CHECK PASS``): the
read-back of each mode's constraints on the views equals the database's
worst slack (func, capture and bist: setup +5.26 ps at slow, hold +5.43
ps at fast; shift +835.79 ps and +6.86 ps), the abstract has 2,429 signal
pins alike in LEF, Liberty and netlist, and the GDS, the TAP map and the
scan order pass.

``make own-checks`` on the sign-off database passed (``OWN CHECKS
PASS``): scan shift through all 16 chains, four-state reset and BIST
through the TAP on its final netlist, utilization 48.09%, 141,359 placed
instances, SLVT 5.48%, 8,475 hold buffers (3.84% of cell area), 16
chains of 1,632 to 1,633 flops, ``clk`` port insertion 367.5 to 449.7
ps, mean 411.1 ps, at SS.

7 Verdict
---------

Run 29 is not signed off: the sign-off command's verdict is SIGNOFF OPEN,
with every failing item on the pending list, and all of them functional
throughput or the die area. Slack and slew are closed in every mode and
corner, and every check of the layout passes. ``make signoff`` now reads
the verdict line and fails on SIGNOFF OPEN; before, it passed on the
command's exit code, which is 0 for OPEN.

The picture runs/29-routed-units.png is the routed database before the
ECOs (scripts/unit_picture.py).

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

6 Sign-off, as far as it went
-----------------------------

The sign-off command started on build/signoff-db at about 20:35 (beside
the hand-off views, on 10 jobs). By 20:55 it had given the results below;
drc (3 of 3) and rtl (6 of 6) then passed by 21:38.

===============  =====================================================================
result           checks
===============  =====================================================================
pass             size, structure, placement, grid, design, crossings, equiv (6 of 6),
                 lvs (7 of 7), macros, power, parasitics, corners
pass but for     slack (84 of 85) and electrical (25 of 26): the one failing item of
its pending row  each is the pending row (lce:slack:*, lce:electrical:slew/*) under
                 which nothing fails any more; the rows are removed
open             bench (14 of 17), coverage, mutants, gatesim (18 of 24): the peak,
                 joins and mixed runs on throughput, as listed; the held-read cases
                 pass on both netlists
not ended        ir, routing, clocks, sdc, constrained, exceptions, goals,
                 levels, faults, record
not applicable   rebuilt, frozen, antenna, and lock (the worktree stands outside the
                 checkout's parent folder, so it has no lock to compare)
===============  =====================================================================

Worst slack of the sign-off timing, in the func, capture and bist modes
alike (shift has the same hold figures and setup above +835 ps):

======  ==========  =========
corner  setup       hold
======  ==========  =========
SS      +5.3 ps     +23.2 ps
TT      +141.1 ps   +14.2 ps
FF      +200.7 ps   +4.9 ps
======  ==========  =========

These rest on the typical-only SRAM views, so they are estimates.

7 Not done
----------

The sign-off command's remaining checks, the hand-off views, the own checks
on the sign-off database and the record row had not ended when the working
session ended, which stops every run, so run 29 has no sign-off verdict and
no row in runs/signoff.csv.

The picture runs/29-routed-units.png is the routed database before the
ECOs (scripts/unit_picture.py).

Run 26: make signoff from a clean checkout, with the clock tree changes
=======================================================================

Run 26 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit deac0b6 (frozen RTL of commit de99553, the clock tree changes of
commit 3965de0), in a new worktree whose build folder started empty, on
the flow's 7 threads and the router's 14. It started at 07:29. The machine
had 15 cores and 48 GB, with 24 GB of swap space outside the project.

While the flow ran, the worktree was moved forward twice, to commits
7b0100a (08:24, during the tree stage) and 1b8efc9 and 5411a35 (09:29 and
09:32, during detailed routing). Those commits change the testbench, the
bench order check, CI, the pending rows and the documents; no input of the
flow (RTL, constraints, flow scripts and settings) changed, so the flow's
databases are those of deac0b6, and the sign-off command's bench, coverage
and gate-level checks ran with the testbench of commit 5411a35.

1 Flow to global routing
------------------------

=====================  ==========  =========================================
stage                  time        result
=====================  ==========  =========================================
synthesis              8.0 min     122,434 cells, as run 20
floorplan              0.9 min
global placement       14.3 min    ``3_place.odb`` identical (sha1) to run
                                   22's
tree stage             32.7 min    ``4_1_cts.odb`` identical (sha1) to run
                                   25's; 7 trunk repeaters, worst setup
                                   -10.1 ps, 8,138 hold buffers
global routing         27.4 min    setup +11.2 ps at SS, hold +2.5 ps at
                                   FF, no overflow
=====================  ==========  =========================================

The global route database differs in its bytes from run 25's, whose global
routing ran from a copy of the same tree stage database, but the figures
are the same. The project's own readings at global routing
(scripts of run 25, ``clk`` registers at SS and FF, global route
parasitics):

===========  ==========  =====================  =====================  ========
corner       mean        all ``clk`` registers  3,366 port registers   over
                         from the mean          from the mean          47.15 ps
===========  ==========  =====================  =====================  ========
SS           443.3 ps    -44.7 to +44.5 ps      -36.4 to +38.9 ps      0
FF           265.3 ps    -26.2 to +39.3 ps      -16.9 to +39.3 ps      0
===========  ==========  =====================  =====================  ========

Run 22 at the same stage, without the tree changes: port registers -27.7
to +70.3 ps at SS (22 over) and up to +64.8 ps at FF (36 over).

2 Detailed routing and the swap ECO
-----------------------------------

Detailed routing, on 14 threads beside the bench and gate-level runs of
the testbench work (up to 4 more cores for about 40 minutes):

=====  =========  =========  ================
pass   time       markers    router memory
=====  =========  =========  ================
0      43.9 min   36,281     28.9 GB peak
1      52.8 min   7,685      33.8 GB peak
2      38.9 min   245        41.0 GB peak
3      5.2 min    3          41.0 GB
4, 5   1.2 min    1          41.0 GB
6      2.7 min    0          41.0 GB
=====  =========  =========  ================

The stage took 2 h 33 min (run 23: 2 h 23 min, run 24: 3 h 26 min on
shared cores) and peaked at 42.0 GB; no swap space was used.

The swap ECO (``make eco-swap`` inside ``make signoff-db``): setup -21.8
ps at SS and hold +0.2 ps at FF on the routed database, 15 cells swapped,
setup +6.9 ps at SS and hold +5.2 ps at FF after it (setup at FF +188.1 ps,
hold at SS +17.0 ps). Routed setup is 20 ps worse than run 23's (-1.9 ps)
with the new tree; the paths behind it were not read.

Own readings of the ECO's database (``6_final.odb`` with its SPEF, the
scripts of run 25):

========================================  ======================  =====================
reading                                   run 26                  run 23 (routed)
========================================  ======================  =====================
``clk`` port registers against the mean   -38.9 to +36.8 ps,      up to +73.8 ps,
of all 25,980 ``clk`` registers, SS       none over 47.15 ps      37 over
clock pins over 60 ps of slew at TT       0 of 27,520, worst      13, worst 94.3 ps
                                          32.6 ps (u_mdata0 rclk)
========================================  ======================  =====================

The layout picture is runs/26-routed-units.png (scripts/unit_picture.py
on the ECO's database).

3 Sign-off
----------

At 11:46 the sign-off command started on build/signoff-db (10 cores),
beside the hand-off views and then the own checks. CI ran on a fresh clone
of commit 5411a35 from 11:49 on 4 threads beside it (5 passed, 0 failed).
At 12:55, when this record was last written, its results were:

===============  =====================================================================
result           checks
===============  =====================================================================
pass             lock, size, placement, structure, grid, design, equiv, rtl, drc,
                 macros, lvs, parasitics, electrical, power, slack (84 of 84),
                 corners, crossings, ir (VDD 1.68%, VSS 1.91% against 2.4%;
                 estimates, on the typical-only SRAM views)
open             bench (14 of 17), coverage, mutants, gatesim (18 of 24): the peak,
                 joins and mixed runs on throughput, as listed
still running    routing, clocks, sdc, constrained, exceptions, goals, levels,
                 faults, record
not applicable   frozen, rebuilt, antenna
===============  =====================================================================

By 12:55 the hand-off views and the own checks had ended, both passing.
``make handoff-views``: GDS, LEF, netlist, Liberty and SPEF for both
corners, each mode's stand-alone constraints, the chain order and the TAP
map, then ``HANDOFF CHECK PASS``; each mode's read-back repeated the
database's figures, for example func: setup +6.89 ps slow, hold +5.19 ps
fast; shift: hold +5.11 ps fast (TAP MAP, GDS and SCAN ORDER checks
passed). The chain order gives 16 chains of 1,631 to 1,632 flops (26,104
flops, 6 lockup latches), as run 23. ``make own-checks`` ended with
``OWN CHECKS PASS``: scan shift through all 16 chains (140 s), four-state
reset (109 s), BIST through the TAP on the netlist (143 s) and the layout
figures (123 s):

================================  ==================  ===================
figure                            run 26 ECO          run 23
================================  ==================  ===================
utilization                       48.08%              48.08%
placed instances                  139,643             140,329
SLVT share                        5.75%               5.85%
hold buffers                      8,269, 3.79% area   8,959, 4.05% area
scan chains                       16 of 1,631/1,632   16 of 1,631/1,632
``clk`` port insertion at SS      359.3 to 435.0 ps,  370.7 to 474.9 ps,
                                  mean 399.0 ps       mean 402.4 ps
``ctl_clk`` port insertion        423.2 to 432.0 ps   424.4 to 432.4 ps
``tck`` port insertion            70.8 to 84.7 ps     70.9 to 84.9 ps
================================  ==================  ===================

The sign-off command's remaining checks, ``make signoff``'s verdict and
the ``--record`` rows of runs/signoff.csv are not in this record: they
were not out when the repository was last updated.

4 Sign-off verdict
------------------

The sign-off command ended at 14:16 (``make signoff`` exit 1):
``SIGNOFF FAIL lce (not signed off): 22 passed; failed: clocks; open:
bench, coverage, mutants, gatesim, goals``. Routing (6 of 6, 5,862 s),
exceptions (3 of 3), constrained (33 of 33) and sdc (40 of 40) passed, the
last three for the first time on a routed database of the frozen RTL. The
clocks check passed 44 of its 57 items; its 13 failures were all of one
kind, "nothing fails under the pending row ...: remove the row", for the
nine port skew rows and the four TT clock slew rows: with the tree changes
the command found no port skew or clock slew miss in any mode or corner.
Those rows are removed, so the clocks check is expected to pass on this
database. Goals: 3 of 5, open on the workload's store figure (4.030) and
the outline (48,212 um2), both listed. ``--record`` wrote 19 figures to
runs/signoff.csv, copied here; the regenerated bump sources
(signoff/lce.sources.toml, whose comment now names the die of the frozen
RTL) are copied too. What keeps the block from sign-off is therefore
throughput (bench, coverage, mutants, gate-level and the workload goal)
and the outline.

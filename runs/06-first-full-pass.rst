Run 06: first full pass
=======================

Run 06 takes the RTL of commit e45efe1 (region compares in M1, the
compressor select copied per beat) through the whole flow with the flow of
commit df50d99 and later: scan reorder after the tree, SRAM clock pins on
free leaves only, repair capped at 600 iterations, and setup-only repair
after global routing. It is the first run meant to reach GDS and the full
sign-off run.

1 Setup
-------

The RTL is a frozen copy in ``build/flow/run06`` on 7 threads, beside a
second run on 7 threads. The stage times are below.

==========================  ===========
stage                       time
==========================  ===========
synthesis                   5 min 44 s
floorplan                   0 min 37 s
global placement            14 min 17 s
resize                      1 min 9 s
detailed placement          1 min 36 s
clock tree with repair      25 min 26 s
==========================  ===========

2 Placement
-----------

Synthesis gave 111,030 cells on a die of 170.64 by 255.96 um. With ideal
clocks the worst slack after detailed placement was -54.3 ps and the total
-25.2 ns (run 05: -123.0 ps and -80.9 ns). The remaining groups are below.

=======  =========  ==========================================================
slack    endpoints  start and end
=======  =========  ==========================================================
-54.3    363        ``u_meta.u_sub.state`` to ``u_meta.u_order.addr``
-47.1    22         ``u_meta.decide_line`` to the east request queue
-43.2    97         ``u_meta.decide_line`` to the parked reads' addresses
-42.7    3          ``u_meta.u_sub.state`` to the tag macro
-33.4    2          ``u_ort.valid`` to ``u_east.u_write.e_wd_strb``
-32.5    64         a copy of ``m1_region`` to ``u_meta.m2_aux_word``
=======  =========  ==========================================================

Commit d5b88db removes the first two groups. Its placement (run 07, below)
gave -91.3 ps, with the decompressor's base-group selects, which were at
-20 ps here, now worst, so the placed bound of -47 ps is not yet met.

3 Clock tree
------------

The scan reorder moved 17,074 scan inputs, and all 16 SRAM clock pins went
on leaves of the free ``clk`` tree. The ``ctl_clk`` tree got 13 buffers
(258.5 ps apart before, -8.6 ps after). Setup repair after the tree started
at -268.3 ps with 2,801 failing endpoints and reached -37.7 ps within its
600 iterations. Hold repair found 10,556 endpoints and inserted 12,349
buffers; it stopped at -80.0 ps on ``u_mbist.bist_addr[2]``'s scan input.

``scripts/own_figures.py`` on the database after the tree gave the figures
below.

=======================  ============================  ================
figure                   value                         limit
=======================  ============================  ================
utilization at start     48.05%                        48%
placed instances         126,001                       about 50,000
SLVT share               6.81%                         at most 28%
hold buffer area         4.88%                         under 8%
scan chains              16 of 1,425 or 1,426 flops    within 8 flops
clk port skew            74.7 ps                       reported
ctl_clk port skew        0.7 ps                        reported
=======================  ============================  ================

4 Global route
--------------

The first attempt at the repair after global routing started at -57.4 ps
with 1,751 failing setup endpoints, then its hold repair added 1,835
buffers over 1,000 iterations while the total hold slack stayed at
-524.6 ps. It was stopped, and the route stage was run again with setup-only
repair (commit 34774f2). That took 21 minutes, and brought the worst slack
from -57.4 to -42.4 ps and the total from -25.4 to -8.4 ns, with 827 failing
endpoints, all with global-route parasitics. Global routing had no overflow::

    M2              974227        399738           41.03%             0 /  0 /  0
    M3             1396939        709735           50.81%             0 /  0 /  0
    M4             1069630        329361           30.79%             0 /  0 /  0
    M5             1052332        271855           25.83%             0 /  0 /  0

5 Detailed routing and what was not run
---------------------------------------

Detailed routing started 16:13 on 7 threads. Its first iteration was half done
after 17 minutes, with 9,921 violations so far and 33 GB of memory. The GDS,
the final report, the hand-off views, the full sign-off run and the own
checks on the final netlist had not been run when this record was written.

6 Run 07: placement of commit d5b88db
-------------------------------------

Run 07 placed the RTL of commit d5b88db with the same flow, up to detailed
placement only, to check the two changes that section 2 called for. Both
groups are gone, and the total fell from -25.2 to -14.4 ns, but the worst
slack moved to -91.3 ps on groups that neither change touches and that were
near -20 ps in run 06.

=======  =========  ==========================================================
slack    endpoints  start and end
=======  =========  ==========================================================
-91.3    31         ``u_decomp.group_base_from`` to ``u_decomp.sum_high_down``
-80.5    29         ``u_decomp.group_base_from`` to ``u_decomp.sum_high_keep``
-63.3    21         ``u_merge.u_line.g_out.out_copy`` to ``u_comp.c1_lane``
-51.8    2          a gate of the east write grant to ``buffer_granted``
=======  =========  ==========================================================

Paths within about 60 ps of the bound move by that much between two
placements of nearly the same netlist, so the placed bound is met only when
every group has that much margin.

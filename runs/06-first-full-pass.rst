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

5 Detailed routing
------------------

Detailed routing was run again from the global-route database on 7
threads, beside other runs, and took 3 h 13 min with a peak of 43.4 GB.
The violations fell slowly over the first four iterations and then ran on
to the last iteration with a few left::

    [INFO DRT-0199]   Number of violations = 45956.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 7188.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 5201.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 3.         (last)
    Viol/Layer          M4
    Metal Spacing        3

Most of the first violations were end-of-line keep-outs and spacing on
M2 and M3, which carry 57% of the wire. Fill, the final report with
extraction and the GDS stream took another 16 minutes.

.. image:: 06-routed.png

The picture shows M6 and M7 only, since fill covers every row.

6 Own checks on the final netlist
---------------------------------

``make own-checks CHECKS_FLOW=build/flow/run06`` ran on ``6_final.v`` and
``6_final.odb``. Scan shift passed through all 16 chains (22,804 scan
flops, none off a chain, 8 lockup latches) in 195 s, the four-state reset
simulation in 134 s, and BIST through the TAP, with done and pass for all
11 macros after two polls, in 214 s. The layout figures below fail on the
instance count alone. Their clock figures use placement parasitics.

=======================  ============================  ================
figure                   value                         limit
=======================  ============================  ================
utilization at start     48.05%                        47 to 49%
instances                126,054                       45,000 to 55,000
SLVT share               7.29%                         at most 28%
hold buffer area         4.87% (12,349 buffers)        under 8%
chain spread             1 flop                        at most 8
clk port skew            111.3 ps                      reported
ctl_clk port skew        10.5 ps                       reported
=======================  ============================  ================

The hand-off views were written by ``make handoff-views``, one session a
corner. The clock-to-output of ``w_st_ready`` reads 756 ps in the slow view
and 424 ps in the fast one.

7 Sign-off
----------

``signoff run signoff/lce.toml -D flow=build/flow/run06`` ran at commit
1d90793 beside other jobs, and took about 95 minutes, most of it in the
constraint audits of the four modes, and ended in SIGNOFF FAIL. Lock,
design, size, equiv, placement,
macros, grid, power, drc, lvs, corners, parasitics, sdc, constrained and
exceptions passed. Structure and crossings failed on configuration only
and pass with commit e7504d1. The remaining misses follow.

- slack: setup at SS, the merge output select::

      fail setup/func/SS: -0.083981 ns (at least 0), u_merge.u_line.g_out[0].out_copy[0]$_DFF_P_/QN
           to u_comp.c1_lane[0][101]$_DFF_P_/D; 730 of 46883 endpoints miss, by 9.103 ns in all

  Commit 77f3500 copies that select for every 32-bit word. Hold misses
  on scan inputs at every corner (-85.5 ps at SS from ``scan_in[3]``,
  -64.3 ps at FF on ``u_mbist.bist_addr[2]``, 403 endpoints at FF). In
  capture mode the resets reached every register within one cycle
  (-541.8 ps); commit e7504d1 bounds them by the shift period.
- clocks: port skew on ``clk`` of 80.1 ps against 47.2 ps (14 of 3,563
  port registers) and a clock slew at TT of 150 ps against 60 ps on 34
  pins, the worst on ``u_mbist.bist_addr[2]``, the register that hold
  repair could not mend after the tree.
- electrical: slew on the ``test_mode`` port net, up to 517 ps at SS
  against 320 ps. The flow holds ``test_mode`` by case analysis, so the
  net got no port buffer and no slew repair.
- ir: VSS drop 3.06% against 2.4%, near the bottom edge, 30 um below the
  first VSS bump row; VDD passes. The macros' power is the specification's
  figure on typical-only views, so this is an estimate.
- routing: the 3 M4 spacing markers that the router left, each between
  an SRAM's ``rdata[0]`` pin and the next macro at y = 232.2 um.
- rtl: run 06 is three RTL commits older than the RTL it was compared to.
- bench, coverage, mutants and gatesim: the peak run, as listed before.

8 ECO
-----

``make eco ECO_FROM=build/flow/run06 FLOW_BUILD=build/flow/run06e`` was
started once. Its extraction gave sign-off's figures within 0.1 ps::

    eco before: slow   setup    -84.0 ps  hold    -83.9 ps
    eco before: fast   setup    160.3 ps  hold    -64.3 ps

Repair found 4,001 hold endpoints and inserted 3,564 buffers (-83.9 to
-5.4 ps in its own view), then setup repair reached +0.1 ps, and 7,710
nets were routed again. New nets were timed with wire-load models, so
these figures are the tool's own. Detailed routing of the ECO took 38 GB
beside the sign-off run and was stopped in its first iteration, so the
ECO has no GDS and no sign-off yet. Its slew repair then ran with
``test_mode`` held, and has since been changed to release it.

9 Run 07: placement of commit d5b88db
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

Run 09: full pass of the frozen RTL
===================================

Run 09 takes the RTL of commit 0f573ae, the current RTL, through detailed
routing, fill, the final report and GDS, and through the full sign-off
run. Its placement, tree and global routing are in the record of run 08.
The stages after global routing use the flow of commit 2b2a5f3, whose
route and finish settings are those of the placement. The later floorplan
change (commit 84a3761) is not in this run.

1 Detailed routing
------------------

Detailed routing ran alone on 12 threads from the global-route database and
took 1 h 54 min, with a peak of 47.4 GB. Its violations by iteration are
below, and the last three, as in run 06, are M4 spacing at SRAM pins::

    [INFO DRT-0199]   Number of violations = 45081.     (iteration 0, 26 min)
    [INFO DRT-0199]   Number of violations = 6169.      (iteration 1, 31 min)
    [INFO DRT-0199]   Number of violations = 4327.      (iteration 2, 22 min)
    [INFO DRT-0199]   Number of violations = 125.       (iteration 3, 12 min)
    [INFO DRT-0199]   Number of violations = 3.         (iteration 5 to 64)
    Viol/Layer          M4
    Metal Spacing        3

Fill, the final report with extraction and the GDS stream took 13 minutes.
The wire is 1,054,750 um long, 39% of it on M3, with 1,427,832 vias.

.. image:: 09-routed.png

The picture shows M6 and M7 only, since fill covers every row.

2 Own checks on the final netlist
---------------------------------

``make own-checks CHECKS_FLOW=build/flow/run09`` ran on ``6_final.v`` and
``6_final.odb`` beside the sign-off run. Scan shift passed through all 16
chains in 192 s, the four-state reset simulation in 150 s, and BIST
through the TAP, with done and pass for all 11 macros, in 179 s. The
layout figures below fail on the instance count alone. Their clock
figures use placement parasitics.

=======================  ============================  ================
figure                   value                         limit
=======================  ============================  ================
utilization at start     47.97%                        47 to 49%
instances                124,776                       45,000 to 55,000
SLVT share               8.07%                         at most 28%
hold buffer area         4.38% (11,098 buffers)        under 8%
chain spread             1 flop                        at most 8
clk port skew            90.0 ps                       reported
ctl_clk port skew        5.1 ps                        reported
=======================  ============================  ================

3 Sign-off
----------

``signoff run signoff/lce.toml -D flow=build/flow/run09 --record`` ran at
commit 2b2a5f3, beside the project's own checks and the first half of the
ECO below, and took 109 minutes. It ended in SIGNOFF FAIL and wrote
runs/signoff.csv. The results by check are below.

===============  ==============================================================
result           checks
===============  ==============================================================
pass             lock, design, size, equiv, structure, crossings, placement,
                 macros, grid, power, drc, lvs, corners, parasitics, sdc,
                 constrained, exceptions
failed           rtl, slack, clocks: their new figures and rows that no longer
                 applied (below)
open             bench, coverage, mutants, gatesim, goals (the peak run and the
                 workload), routing, ir, electrical
not applicable   frozen, antenna, rebuilt, levels, faults, record
===============  ==============================================================

The rtl check passes on its own items now that the layout is of the
current RTL, and failed only on the three rows of run 06 that no longer
applied. The same holds for the capture-mode reset rows under slack, whose
bound by the shift period (commit e7504d1) leaves no reset path among the
misses, and for the port skew rows at TT and FF. Those rows are removed,
and every other miss stands in signoff/pending with run 09's figure. The
main figures against run 06 follow.

======================  ===================  ===================
figure                  run 06               run 09
======================  ===================  ===================
setup, SS               -84.0 ps, 730        -24.4 ps, 19
hold, SS                -85.5 ps, 48         -71.6 ps, 52
hold, FF                -64.3 ps, 403        -54.9 ps, 301
clk port skew, SS       80.1 ps, 14 regs     49.3 ps, 1 reg
clock slew, TT          150.2 ps, 34 pins    121.9 ps, 15 pins
data slew, SS           0.517 ns, 99 pins    0.491 ns, 161 pins
VSS drop                3.06%                2.52%
M4 spacing markers      3                    3
power                   76.09 mW             76.05 mW
======================  ===================  ===================

The limits are 0 ps of slack, 47.1 ps of port skew, 60 ps of clock slew
at TT, 320 ps of slew and 2.4% of drop. The worst setup path is now in the
merge table::

    fail setup/func/SS: -0.024353 ns (at least 0), u_merge.u_table.beats_full[1][12]$_DFFE_PP_/QN
         to u_east.e_req_addr[17]$_SDFFE_PN0P_/D; 19 of 47177 endpoints miss, by 0.1268 ns in all
    fail hold/func/SS: -0.071644 ns (at least 0), scan_in[3] to u_merge.u_line.flag_mask[0]$_DFFE_PP_/SI;
         52 of 47151 endpoints miss, by 1.079 ns in all
    fail drop/VSS: 2.5243 % (at most 2.4), 17.7 mV at clkbuf_leaf_393_clk_regs (47.628, 16.2)

The data slew misses are the ``test_mode`` port net, which the flow holds
by case analysis so that it gets no slew repair, and the buffer trees of a
few high-fanout nets (``net20441``, a BUFx24 with 109 loads, 0.377 ns at
FF). The IR figures rest on the typical-only macro views and are
estimates.

4 Causes of the misses
----------------------

The VSS drop peaks at 17.7 mV on ``clkbuf_leaf_393_clk_regs``, a leaf
buffer of 39 uW at (47.6, 16.2) um, in the 10 um channel between two merge
macros at the south edge. In run 06 the peak (21.4 mV) was on
``clkbuf_leaf_372_clk_regs``, 70 uW, in the next channel. Both sit on the
last sites of rows that end at a macro's halo. The M1 and M2 rails are
18 nm wide (about 70 and 46 ohm per um), and the core grid reaches them
through M5 straps every 5.4 um, so a row end beside a halo is fed from one
side only, over up to 5.4 um of rail. The second hot spot of run 06, a
trunk buffer beside a tag macro's west edge (16.1 mV), has the same
layout. Denser M5 straps shorten those rail ends, and section 5 measures them.

The 3 M4 spacing markers lie at ``rd_out[0]`` of the tag and state macros
of the upper row. That pin is 48 nm above the macro's bottom edge, and the
two rows abutted, so the pin faced the M4 obstruction of the macro below.
Commit 84a3761 sets the rows 0.192 um apart (the floorplan stage and its
check pass with it); it takes effect from the next full run.

The clock slew misses at TT are on leaves below clock gates whose few
registers are scattered: in the tree of this run
``clknet_leaf_9_u_merge.u_line.g_register[0].g_beat[2].beat_clock`` drives
7 registers spread over 46 by 86 um, the farthest 106 um from its buffer.
The port skew misses are port registers on late leaves, such as
``u_decomp.pair_delta16`` on leaves 366 and 367, about 80 ps after the
mean of all ``clk`` registers at placement.

5 Grid trial
------------

``scripts/grid_ir_estimate.tcl`` solved the static drop of run 09's final
database twice, once on its own grid and once with the grid built again
with M5 every 2.7 um, from the instance power of run 09's sign-off run.
The solver's own 50 um bump array, the kit's layer resistances and no
macro power stand in for sign-off's setup, so only the ratio between the
two counts. The script fails on a power table whose instances are not in
the database, as a trial showed.

===========================  ==========  ==========
worst drop (own estimate)    M5 5.4 um   M5 2.7 um
===========================  ==========  ==========
VSS                          6.92 mV     2.35 mV
VSS at clkbuf_leaf_393       6.24 mV     2.35 mV
VDD                          6.54 mV     2.60 mV
===========================  ==========  ==========

The worst VSS point on the present grid is a trunk buffer at a row end
beside a tag macro (``clkbuf_5_23_0_clk_regs``). Global routing of run 09's
tree database with the denser grid (ORFS ``do-5_1_grt``) found no overflow.
M5 lost 6.2% of its tracks and M3 4.8% to the extra vias, and the usage
rose as below.

=====  =============  =============
layer  M5 5.4 um      M5 2.7 um
=====  =============  =============
M3     49.88%         50.87%
M4     29.89%         29.63%
M5     25.53%         28.41%
total  30.42%         31.31%
=====  =============  =============

Setup before the repair after global routing read -91.8 ps on 425
endpoints, against -85.0 ps on 403 with the present grid, on the same
placement and tree, and after it -30.2 ps against -30.7 ps. The grid of flow/pdn.tcl has M5 every 2.7 um from the
next full run on.
At sign-off's 17.7 mV the same ratio would give about 7 mV (1.0%), but that
is a scaled estimate, not a sign-off figure.

6 ECO
-----

``make eco ECO_FROM=build/flow/run09 FLOW_BUILD=build/flow/run09e`` (with
absolute paths) was started as run 09e once the sign-off run's timing was
under way. Its extraction of the routed database read::

    eco before: slow   setup    -24.4 ps  hold    -62.7 ps
    eco before: fast   setup    182.9 ps  hold    -49.6 ps

against sign-off's -24.4 ps setup and -71.6 ps hold at SS. Its hold
reads 8.9 ps better than sign-off's at SS; the cause has not been looked
into, and the ECO's hold margin of 15 ps covers most of it. The clock step split 7 leaves with a sink over
70 ps at the slow corner, the worst one whose single far register lay
107 um from its buffer, and found 88 of 3,538 port registers more than
40 ps from the mean arrival but no leaf within 25 um near the mean for
any of them, so it moved none. Repair then found 8 slew violations
(10 buffers), 3,080 hold endpoints (2,906 buffers) and 22 setup endpoints,
and 5,882 nets were to be routed again. Detailed routing of the ECO shared
the machine with the sign-off run and was paused whenever memory ran short.
Once alone, its first iteration read every guide of the design (1,304,655,
against 1,286,503 in the full route) and reported 1,993,845 violations at
30%, while its memory passed 54 GB and went to swap, so it was stopped. The
ECO of run 06 had stopped in the same phase. The ECO stage therefore has
no routed result yet. The guide count suggests that the router took every
net as new while the untouched nets kept their wires, which would make
each net short against itself. That has not been confirmed; the next step
is to count the violations by net on a copy of the database written just
before the ECO's detailed routing, and, if so, to destroy every signal wire
and route the whole block from the guides, which costs a full detailed
route (about 2 hours on 12 threads).

7 Not checked
-------------

The full sign-off run was not repeated after the pending rows were
brought up to date. A partial run (``--only rtl,ir,goals``) afterwards gave
rtl PASS (6 of 6) and ir OPEN under its row; goals had no bench figures in
that run, since bench was left out of it, and reported an error for each
goal. Slack, clocks, electrical and routing have not been run against the
new rows, so no run has yet shown that every miss of run 09 matches one.
The hand-off views of run 09 were written by ``make handoff-views``, one
session a corner, and were not read back. The grid change for the
rail ends and the floorplan gap between the metadata macro rows have not
been through a routed run; the gap has been through the floorplan stage
and its check only. The ECO's clock step was tried on the global-route
database (8 leaves split, 65 of 148 registers moved with placement
parasitics) and on the routed one (above), where it moved no register.

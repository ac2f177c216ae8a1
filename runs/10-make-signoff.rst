Run 10: make signoff from a clean checkout
==========================================

Run 10 is the first build of the whole level by one ``make signoff``, on a
fresh clone of commit 6b0c955 with ``FLOW_THREADS=12`` on the command line,
in a build folder that started empty. The RTL is that of commit 0f573ae,
unchanged since run 09. The target ran synthesis, the flow to GDS, the
hand-off views, the bump feed points, ``signoff run`` of every check and
the project's own checks, one after the other.

1 Changes since run 09
----------------------

Four flow changes came in after run 09, each for a miss of that run.

=========  ===================================================  ==========================================
commit     change                                               miss of run 09
=========  ===================================================  ==========================================
84a3761    metadata macro rows set 0.192 um apart                3 M4 spacing markers at ``rd_out[0]``
1489758    M5 core straps every 2.7 um, not 5.4 um               VSS drop 2.52% at a row end beside a halo
10dea6d    three BUFx4 on the ``test_mode`` port net after the   slew 0.491 ns on the ``test_mode`` net,
           tree, and repair_design with a 20% slew margin        0.366 ns on high-fanout buffer trees
6b0c955    a second hold repair pass after the tree              hold -71.6 ps (SS), -54.9 ps (FF)
=========  ===================================================  ==========================================

The hold change came from reading run 09's tree database. The single hold
pass of the flow had stopped with 1,687 endpoints still failing, mostly
scan shift paths between leaves, and those paths kept roughly the same
slack through routing: on the 244 SI endpoints that failed at FF in
sign-off, the slack at the tree stage was -8.5 ps on average and the
mean change to the routed database was -2.6 ps. A second pass on that
database cleared every hold endpoint in 89 s with 1,813 buffers.

2 Flow
------

The flow took 3 h 12 min from synthesis to GDS, 1 h 57 min of it in
detailed routing on 12 threads (peak 47.4 GB). The stage figures against
run 09 are below. The tree and global-route figures are the flow's own,
with placement and global-route parasitics.

==============================================  ====================  ====================
figure                                          run 09                run 10
==============================================  ====================  ====================
hold buffers after the tree                     11,098 in one pass    3,938 + 2,780
setup after the tree, slow                      -29.1 ps              -0.1 ps
hold after the tree                             -71.9 ps              +13.0 ps
setup after global-route repair, slow           -30.7 ps              -3.2 ps
global-route overflow                           0                     0
detailed-route markers, first pass / last       45,081 / 3            49,551 / 0
wire length                                     1,054,750 um          1,059,162 um
vias                                            1,427,832             1,468,742
==============================================  ====================  ====================

The router's passes read::

    [INFO DRT-0199]   Number of violations = 49551.     (iteration 0, 25 min)
    [INFO DRT-0199]   Number of violations = 8359.      (iteration 1, 33 min)
    [INFO DRT-0199]   Number of violations = 6766.      (iteration 2, 30 min)
    [INFO DRT-0199]   Number of violations = 181.       (iteration 3, 17 min)
    [INFO DRT-0199]   Number of violations = 12.        (iteration 4, 3 min)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 5)

The 0.192 um gap between the metadata macro rows removed the three M4
spacing markers of runs 06 and 09.

.. image:: 10-routed.png

The picture shows M6 and M7 only, since fill covers every row.

3 Own checks on the final netlist
---------------------------------

``make signoff`` ran ``make own-checks`` on run 10's ``6_final.v`` and
``6_final.odb`` after the sign-off run. Scan shift passed through all 16
chains in 195 s, the four-state reset simulation in 135 s, and BIST
through the TAP, with done and pass for all 11 macros, in 154 s. The
layout figures fail on the instance count alone.

=======================  ============================  ============================  ================
figure                   run 09                        run 10                        limit
=======================  ============================  ============================  ================
utilization at start     47.97%                        47.97%                        47 to 49%
instances                124,776                       128,506                       45,000 to 55,000
SLVT share               8.07%                         7.79%                         at most 28%
hold buffer area         4.38% (11,098 buffers)        5.68% (14,592 buffers)        under 8%
chain spread             1 flop                        1 flop                        at most 8
clk port skew            90.0 ps                       93.3 ps                       reported
ctl_clk port skew        5.1 ps                        7.0 ps                        reported
=======================  ============================  ============================  ================

The placed timing bound was read from ``3_place.odb`` as for runs 07 to 09
(SS, ideal clocks, ``constraints/lce_func.sdc``, placement parasitics):
-11.4 ps worst and -0.17 ns in all, against -38.7 ps for run 09 and the
bound of -47 ps.

4 Sign-off
----------

The sign-off run inside ``make signoff`` ran from about 08:38 to 10:30 on
the machine's clock (1 h 51 min), ended in SIGNOFF FAIL, and the target
reported ``MAKE SIGNOFF FAIL: signoff own-checks`` after 320 minutes in
all. The results by check are below.

===============  ==============================================================
result           checks
===============  ==============================================================
pass             design, size, equiv, structure, placement, macros, grid,
                 power, drc, lvs, corners, parasitics, sdc, constrained,
                 exceptions, rtl
failed           crossings; clocks (new figures); electrical, ir and routing
                 only on their run 09 rows, which nothing fails under now;
                 record (hold moved by more than 2% of the period)
open             bench, coverage, mutants, gatesim, goals, slack
not applicable   lock (no lock beside a clone outside the project's tree),
                 frozen, antenna, rebuilt, levels, faults
===============  ==============================================================

The main figures against run 09 follow.

======================  ===================  ===================
figure                  run 09               run 10
======================  ===================  ===================
setup, SS               -24.4 ps, 19         -36.1 ps, 120
hold, SS                -71.6 ps, 52         -8.5 ps, 13
hold, TT                -59.9 ps, 145        -11.1 ps, 17
hold, FF                -54.9 ps, 301        -22.0 ps, 248
clk port skew, SS       49.3 ps, 1 reg       59.1 ps, 6 regs
clk port skew, TT, FF   passed               56.4 ps, 4 regs
clock slew, TT          121.9 ps, 15 pins    132.4 ps, 41 pins
data slew, SS           0.491 ns, 161 pins   passed
VSS drop                2.52%                1.85%
VDD drop                passed               1.59%
routing markers         3                    0
power                   76.05 mW             76.56 mW
======================  ===================  ===================

The limits are 0 ps of slack, 47.1 ps of port skew, 60 ps of clock slew
at TT, 320 ps of slew and 2.4% of drop. The IR figures rest on the
typical-only macro views and are estimates. The tool's lines::

    FAIL  crossings    12 of 13 items passed, 961 s
        fail reset/ctl_rst_n: ctl_rst_n to u_rst_sync_ctl.stage1: stage 1 of 2 (u_rst_sync_ctl.stage1)
             must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_9_718,
             u_rst_sync_ctl.stage2
    fail setup/func/SS: -0.036096 ns (at least 0), u_merge.u_table.beats_full[1][15]$_DFFE_PP_/QN
         to u_east.e_req_addr[19]$_SDFFE_PN0P_/D; 120 of 47177 endpoints miss, by 0.9329 ns in all
    fail hold/func/FF: -0.021964 ns (at least 0), u_west.u_store.g_slot[2].data_q[118]$_DFF_P_/QN
         to u_mdata1.u_ram/wdata_in[54]; 248 of 47151 endpoints miss, by 1.85 ns in all
    fail port_skew/func/SS/clk: 0.059071 ns (at most 0.04715),
         u_merge.u_line.g_register[0].g_beat[0].beat_q[85]$_DFFE_PP_/CLK at 0.4521, mean 0.393;
         6 of 3561 port registers over
    fail slew/func/TT: 132.41 ps (at most 60), u_merge.u_line.g_out[17].out_copy[0]$_DFF_P_/CLK;
         41 of 23074 pins over
    ir drop/VSS | 1.851 % (at most 2.4), 13 mV at clkbuf_leaf_392_clk_regs (50.382, 15.66)

5 Causes and fixes
------------------

The crossings miss is the scan reorder's. It groups each run of one clock
between lockup latches by leaf, and left ``u_rst_sync_ctl.stage1`` last in
its ``ctl_clk`` run, so that the first stage fed the lockup latch into the
``clk`` run as well as its second stage. In run 09 it sat inside the run,
where it feeds only the next flop's scan input, which the check allows.
Commit 983f4d5 moves a first stage that would end a run to the front of
it. The reorder run again on run 10's tree database put it behind
``scan_lockup_9_701``. For run 10 itself the ECO has to swap it with its
neighbour.

Hold is now mostly SRAM inputs at FF (223 of 248 endpoints) and input
ports at SS and TT (12 of 13 and 13 of 17), all within 22 ps. Setup
misses on more endpoints than in run 09 but on the same group. The worst
path runs through ``place15967``, a BUFx6f driving a 62-load select net,
whose far load adds 0.217 ns of wire to an OA211x2, and its capture leaf is
65 ps earlier than the launch leaf. Both are for the ECO's repair on the
routed database. The clock slew and port skew misses are again on leaves
whose few registers are scattered, which the ECO's leaf split addresses.

``signoff run signoff/lce.toml -D flow=build/flow/run10 --only lock,slack
--record``, run afterwards from the project's own tree (where lock passes),
wrote run 10's setup (-0.036096 ns) and hold (-0.021964 ns) slack into
runs/signoff.csv in 22 minutes.

6 Not checked
-------------

The pending rows were brought up to run 10 while that run was under way,
and no sign-off run has read them yet, so it is not shown that each miss
of run 10 matches its new row.

The ECO stage has not been run on run 10; its whole-block routing from
the guides (commit 6f0d8c3) has not been run on any database. The
reorder fix was tried on run 10's tree database only, not in a full run.
The hand-off views of run 10 were written one session a corner and were
not read back. CI (``make ci``) passed on a fresh clone of commit 7f75e36
in 27 minutes, after this run.

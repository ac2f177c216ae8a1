Run 12: the ECO stage on run 11, routing only the changed nets
==============================================================

Run 12 is the ECO stage (``make eco``, flow/eco.tcl) on run 11's routed
database (``6_1_fill.odb`` of commit 59e4be1) in a build folder of its own,
on 6 threads and within 24 GB. Until now the stage destroyed every signal
wire and routed the block again, at the cost of the flow's own detailed
routing (3 h 15 min and 48.8 GB in run 11). The stage now keeps the wires of
the nets that repair leaves alone. Its repair ran to the end; its detailed
routing did not, because the router's incremental pass grew past the memory
budget, so there is no ECO database and no sign-off of one.

1 Incremental routing in the installed OpenROAD
-----------------------------------------------

The router (OpenROAD 26Q2) reads the wire of every net, and a net with a
ROUTED wire is taken as having initial routing. While any net has one, the
first three passes of its schedule, which would rip up and route every net,
run in an incremental mode instead: a tile routes only the nets that have
guides and no wire, and the wires of the other nets stay as obstacles. Later
passes repair markers where they are and may move any net near them. The
router reads every net's guides whatever its wire, so the guide count of run
09's ECO (1,304,655) showed only that every guide had been kept, not that
every net was routed again. So the ECO must destroy the wires of the changed
nets, and only those, and the changed nets must have guides.

Run 09's stage did most of this, but missed nets in both directions. It
took a net as changed only when one of its cells changed master or place, so
a threshold-voltage swap (the kit's LVT, RVT and SLVT cells share every pin
and obstruction shape) cost a rerouted net, while a net whose pins changed
without any such cell (a removed buffer, swapped pins) kept a wire that no
longer reached them. In run 12 setup repair also stopped twice with
``[ERROR GRT-0703] No segment was found in the routing that connects to the
pin position``, which the global router raises when a removed buffer's two
nets are merged on routes that ``global_route -start_incremental`` had built
from the database's guides. The changes below are in flow/eco.tcl.

==================================================  ================================================
change                                              why
==================================================  ================================================
a net is changed when its pins differ from before   catches removed buffers and swapped pins; a
repair, or when one of its cells is new, moved or   threshold-voltage swap keeps the wires
of another footprint
wires of changed nets destroyed after each repair   repair may rebuffer along a net's wire where
step                                                it has one (a precaution, not shown needed)
no buffer removal in setup repair                   GRT-0703 when two nets' global routes were
                                                    merged
guides of routed nets dropped before routing        track assignment on 21,397 wires in place of
                                                    1,033,823
access points of new and swapped cells copied       the router's pin access over all 137,622 cells
from a placed cell of the same master,              took 18 min 35 s on 6 threads
orientation and M1 track phase, and
``-no_pin_access``
SRAM clock pins carry 28 ps of hold uncertainty     the tree stage's margin at the SRAM inputs
during hold repair
the flow's ``DONT_USE_CELLS`` applied               the stage had not set them, so repair could
                                                    use cells that the flow bars
==================================================  ================================================

2 Repair
--------

The stage read run 11's own extraction for both corners, and its worst setup
at SS and hold at FF were sign-off's::

    eco before: slow   setup    -18.6 ps  hold      7.6 ps
    eco before: fast   setup    188.9 ps  hold    -17.1 ps

The repairs, with nets that repair changed estimated from placement, gave
the figures below.

=================================  =============================================================
step                               result
=================================  =============================================================
long clock leaves (over 70 ps)     2 split: leaf 392 (1 of 20 sinks 27.6 um away), leaf 377
                                   (1 of 11 sinks 45.8 um away)
port registers                     3,538 found, 0 moved, 50 with no leaf near the mean within
                                   25 um
slew                               no violation
hold, 15 ps margin                 2,072 endpoints, 848 buffers
setup                              23 endpoints, -18.6 to -1.6 ps (1 endpoint, the clock gate
                                   enable u_east.u_write.g_buffer[1].u_buffer_gate.u_icg/ENA),
                                   6 buffers, 5 VT swaps, 4 pin swaps
hold, second pass                  37 endpoints, 37 buffers
nets                               3,747 changed, 127,801 keep their wires
=================================  =============================================================

The 50 late port registers are ``u_decomp.pair_delta8`` and ``pair_delta16``
on leaves 371 to 375, whose mean arrivals are 52.7 to 57.2 ps after the
mean of 384.1 ps at SS. All five leaves hang on one trunk net,
``clknet_5_10_0_clk_regs``, and the nearest leaf near the mean is 40 to
65 um away, so the port skew is a matter of that branch of the tree, not of
single leaves.

3 Detailed routing
------------------

Loading with run 11's parasitics, repair, legalization and the incremental
global route took 14 minutes. Each attempt at the detailed route was stopped
in the first pass, before the budget of 24 GB was passed:

=======  =====================  ==========================  ===================================
try      guides                 pin access, allocator       memory in the first pass
=======  =====================  ==========================  ===================================
A        all 1,324,081          full (18 min 35 s), glibc   23.4 GB at 10% (3 min 28 s)
B        changed nets, 27,658   full (17 min 46 s), glibc   14.4 GB after about 1.5 min
C        27,658                 copied, glibc with two      18.2 GB at 10% (6 min 26 s)
                                arenas
D        27,658                 copied, jemalloc            9.6 GB after about 1.5 min
E        27,658                 copied, jemalloc, tiles     18.1 GB after about 4 min
                                of 3 gcells
F        27,658                 copied, jemalloc, 2         16.3 GB at 10% (8 min 41 s)
                                threads
=======  =====================  ==========================  ===================================

The router's lines for try C::

    [INFO DRT-0157] Number of guides:     27658
    [INFO DRT-0184] Done with 12367 vertical wires in 6 frboxes and 9030 horizontal wires in 9 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:06:26, memory = 18191.71 (MB).

The incremental pass is an "optimization" pass over every tile of the
block, whatever the number of nets to route, and a tile takes in the wires
of every net inside it. Its memory grew steadily through the pass: with two
allocator arenas it stood at 18.2 GB at a tenth of the block against 23.4 GB
with the default, and with jemalloc, which returns freed memory, or with
tiles of 3 gcells in place of 7 it grew at about the same rate, so most of
it is held by the router. On 2 threads it was 16.3 GB at a tenth of the
block, so the memory follows the share of the block done and not the thread
count. A whole pass would need far more than 24 GB, of the order of the 41
to 47 GB of run 11's full first pass; that was not measured. At the pace of
try A the pass would take about 35 minutes on 6 threads, so even with the
memory the stage would end near an hour (14 minutes before routing, the
pass, fill and the final report's 11 minutes), not well under it. The copied
access points and the dropped guides worked as far as the router got (no pin
without access or guide was reported) and save 18 minutes of the stage, but
they do not touch the pass itself.

Run 09's ECO, which also kept the unchanged wires and every guide, passed
54 GB at 30% of its first pass. That fits the growth of try A, so the memory
of that attempt came from the pass itself and not from nets routed twice.
Its 1,993,845 markers were not reproduced: every try here was stopped before
30%, where run 11's first pass first reported markers.

4 Hold after global routing
---------------------------

flow/pre_global_route.tcl now repairs hold after the setup repair, with the
SRAM clock pins at 43 ps of hold uncertainty and no margin elsewhere, which
gives the SRAM inputs the tree stage's 35 ps over the common 8 ps. The flow's
global-route step (ORFS ``do-5_1_grt``) ran with it from run 11's
``4_cts.odb`` on 6 threads, in 54 min with a peak of 5.2 GB, and repeated run
11's step up to the hook: 24 slew repairs, then setup repair from 1,066
endpoints to -19.003 ps with 610 VT swaps. The hold pass then read::

    pre global route: 16 SRAM clock pins with 43 ps of hold uncertainty
    [INFO RSZ-0046] Found 466 endpoints with hold violations.
        final |       0 |     757 |            0 |    +0.2% | -10.324 | -16.597 | u_mdata0.u_ram/waddr_in[1]
    [WARNING RSZ-0066] Unable to repair all hold violations.

The incremental global route after it found no overflow. The figures below
were read from each ``5_1_grt.odb`` with global-route parasitics.

=========================  ==============  ====================
figure                     run 11          run 11 with the hook
=========================  ==============  ====================
setup, slow                -19.0 ps        -19.0 ps
setup TNS                  -93.0 ps        -109.6 ps
hold, fast                 -12.2 ps        +0.5 ps
hold TNS                   -45.9 ps        0.0 ps
worst SRAM input, fast     -12.2 ps        +25.5 ps
hold buffers added here    none            757
=========================  ==============  ====================

The pass stops short of 35 ps at ``u_mdata0.u_ram/waddr_in[1]``, where more
delay would cost setup, and the buffers cost 16.6 ps of setup TNS. A first
version kept the common 15 ps margin on every endpoint; on run 11's
``5_1_grt.odb`` it put in 1,488 buffers, mostly on endpoints that the tree
stage had left just under 15 ps, and its incremental global route, on routes
loaded from the database's guides rather than built in the session, stopped
with GRT-0116 (congestion). The detailed route after the hook was not run.

5 Markers of run 11's first routing pass
----------------------------------------

The first pass of run 11's detailed routing left 49,117 markers. Its
marker report is not on disk: the flow writes one every fifth pass
(``-drc_report_iter_step 5``), so only pass 5 (two M3 spacing markers
against VSS, at (40.3, 48.6) and (151.0, 112.3) um) and the final report
(empty) exist. The router's count by layer is below.

=================  =======  =======  =======  =======  =======  ======
type               M2       M3       V3       M4       V4       others
=================  =======  =======  =======  =======  =======  ======
eolKeepOut         13,818   2,560             1,479               69
Recheck            6,453    4,417             1,226               256
Short              4,510    1,874    62       426      55         555
Metal Spacing      1,084    5,011             361                 365
EOL                2,503    788               325                 17
CutSpcTbl                            546               326        31
=================  =======  =======  =======  =======  =======  ======

M2, the layer on which every standard cell pin is reached, holds 28,368
(58%) and M3 14,650 (30%). M4, where the SRAM pins are, holds 3,817 (8%),
so the macro edges are not the main source. Binned by 10 um from the
global-route database (guides, cells and signal pins), the bins beside a
macro are the least loaded on average (utilization 0.36, 9.5 signal pins per
um2, against 0.47 and 11.4 over all bins). Of the twelve bins with the most
pins (16.5 to 18.7 per um2) eleven lie in the logic away from the macros,
such as (90, 160) to (90, 190) um and (30, 100) to (30, 110) um, mostly
logic cells at utilization 0.47 to 0.70; the twelfth, at (50, 240) um
beside a macro, is half hold buffers.
Placement density is 0.60 with a mean utilization of 0.47, so the placer
packs the logic to about 0.6 in places (median bin 0.55, highest 0.78). The
grid adds fixed shapes to every tile: 4,269,594 V1 cuts from the M1 to M2
rail connection and V2 to V4 stacks at every M5 strap (2.7 um apart) on
every row. The likely cause is pin access on M2 in the densest logic, with
the M3 spacing markers near the grid's via stacks, and the fix to try first
is cell padding or a lower placement density in those regions, with the
grid's M2 to M5 connection at every second strap as the second.

The cheapest experiment that shows the cause is the first pass alone from
``5_1_grt.odb`` with ``-drc_report_iter_step 1``, stopped once the report is
written (55 minutes and about 45 GB on 12 threads, as in run 11), with the
markers binned by layer, 10 um region and the master of the nearest cell;
a second such pass with the M2 to M5 connection thinned tests the grid's
share.

6 Not run or not checked
------------------------

No ECO database was routed, so ``signoff run`` of slack, clocks, electrical
and routing was not run on one, and run 11's misses in slack and clocks
stand. The repair figures in section 2 are the stage's own, with placement
estimates for changed nets. The hold change after global routing went
through the global-route step only; detailed routing and sign-off after it
were not run. The first
pass's marker report of run 11 does not exist, so section 5 rests on the
router's counts and the global-route data. ``make eco`` as committed has not
been run to its end, and the copied access points have not been carried
through a finished route.

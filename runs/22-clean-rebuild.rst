Run 22: the frozen RTL rebuilt from a clean checkout
======================================================

Run 22 is one ``make signoff`` from an empty build folder on a new machine
(15 cores, 48 GB, no swap), on the frozen RTL of commit de99553 with the
flow of commit 570dfb5: the flow pinned at 7 threads (24a1b09), the count
that run 20 placed on, and the third full routing pass on the router's
own 7-gcell tiles (570dfb5). Earlier build folders were lost with the
previous machine, so nothing was reused.

1 Synthesis to global routing
-----------------------------

Every figure up to global routing equals run 20's, which shows that the
flow repeats exactly at a fixed thread count on another machine:

=====================================  ===================  ===========
figure                                 run 22               run 20
=====================================  ===================  ===========
synthesized cells                      122,434              122,434
die                                    179.28 x 268.92 um   the same
setup at placement, SS (ideal clocks)  -177.9 ps            -177.9 ps
setup TNS at placement                 -34.77 ns            -34.77 ns
tree stage: setup, hold                -30.28 ps, +13.83 ps the same
hold buffers at the tree stage         8,241 HB4, 380 plain the same
global routing: setup SS, hold FF      +13.8 ps, +2.8 ps    the same
global routing: hold SS, TNS           +16.4 ps, 0          the same
=====================================  ===================  ===========

The figures at placement and global routing were read with
scripts/stage_timing.tcl from ``3_place.odb`` and ``5_1_grt.odb``; the
tree stage's from its log.

Stage times on 7 threads: synthesis 5 min, floorplan 3 min, global
placement 8 min, the rest of placement 4 min, the tree stage 18 min and
global routing with its repair 20 min, about 62 minutes in all. The
gate-level runs of the sign-off command on this run's synthesized netlist
(``signoff run --only size,gatesim``) took 137 s: eleven runs pass from
three random starts and from all ones, and the peak and joins runs fail
with the RTL's figures (store 4.090, return 4.033 and 4.205, 4.017 cycles
a line against 4.0). The size check gives 111,720 cells (buffers and ties
aside) against at most 150,000.

2 Detailed routing
------------------

Detailed routing started at 13:47 on 12 threads (LCE_ROUTE_THREADS) and
was stopped by hand at 17:09, in the fourth pass, when it was clear that
it could not end within the session:

======  ================  ========  ==========  ========================
pass    tiles, ripup      time      markers     router's memory, peak
======  ================  ========  ==========  ========================
0       14 gcells, all    39 min    37,245      28.6 GB
1       14 gcells, all    61 min    7,762       31.9 GB
2       7 gcells, all     86 min    6,386       42.2 GB
3       7 gcells, marked  stopped   4,764 at    40.7 GB
                          at 30%    30%
======  ================  ========  ==========  ========================

The first two passes gave run 20's counts exactly. The third pass, on
the router's 7-gcell tiles since commit 570dfb5, took 86 minutes, where
run 20's on 14-gcell tiles had done a fifth of the block in 56, but its
memory grew from 25.8 GB to 40.2 GB over its first 30% and held near
41 GB: with the 24 GB that other work leaves, a 48 GB machine then has
no room, so 40 GB of swap space was added at 15:47 (none of it was
used). The markers fell by 18% in that pass and by 25% over the first
30% of the fourth, against the 79% of the second pass.

Where the markers are (scripts/route_markers.py on the router's report
after each pass; the report holds at most 10,000 markers of one type, so
the first pass's file lists 32,745 of its 37,245):

==========================================  =========  =========  =========
markers                                     pass 0     pass 1     pass 2
==========================================  =========  =========  =========
all in the report                           32,745     7,762      6,386
M2 / M3 / M4                                46 / 27 /  -          43 / 40 /
                                            16%                   10%
with a supply net among their sources       5,229      2,686      2,150
of those, M3 spacing to VDD or VSS          3,365      2,040      1,507
10-um squares with markers (of 486)         419        -          365
cells named: SDFHx1 / OA211x2               28 / 16%   -          32 / 21%
==========================================  =========  =========  =========

The markers are spread over the whole block: the densest twelve 10-um
squares hold 8% (pass 0) and 11% (pass 2), and the densest, at about
70 um east above the merge macros and at 100 to 120 um east in the
middle of the block, have 69% and 72% local cell utilization against
about 52% over the block, mostly scan flops, OA211x2 and hold buffers.
They are not at the macro edges or at the pins.

Two causes stand out:

- The supply via stacks. A third of the markers that outlast the first
  passes have VDD or VSS among their sources, nearly all of them M3
  spacing and shorts, and the M3 ones sit within 0.25 um of the start
  of a core M5 strap (986 of 1,912 at 0.05 um). The core grid connects
  the M2 rails to M5 straps every 2.7 um (flow/pdn.tcl, halved from the
  kit's 5.4 um for the VSS drop at row ends beside macro halos in runs
  06 and 09), which puts 58,248 M2-to-M5 via stacks in the block, each
  with M3 and M4 landing shapes across the signal tracks. At 5.4 um the
  grid has 29,862 (scripts/route_strap_probe.tcl).
- Pin access on SDFHx1 and OA211x2 in dense clusters: M2 end-of-line
  keep-out markers at their pins are the largest group in every pass.

.. image:: 22-markers-third-pass.png

The picture (scripts/marker_picture.py) shows the block after global
routing with the markers left after the third pass: red where VDD or VSS
is among a marker's sources, blue otherwise. The red ones stand in
columns, along the M5 straps.

A probe tested the first cause after routing was stopped: the grid of
run 22's global-route database was rebuilt with the core M5 straps at
5.4 um (scripts/route_strap_probe.tcl) and the router's first pass run
on it alone, with the flow's settings (scripts/route_probe.sh with
PROBE_PIN_ACCESS=1, 14-gcell tiles, 12 threads, beside a CI run on 3):

==========================================  ===========  ===========
first pass                                  M5 at 2.7    M5 at 5.4
                                            (run 22)     (probe)
==========================================  ===========  ===========
M2-to-M5 supply vias                        58,248       29,862
markers                                     37,245       32,410
with a supply net among their sources       5,229        2,518
of those, M3 spacing to VDD or VSS          3,365        1,563
time                                        39 min       47 min
router's memory, peak                       28.6 GB      26.5 GB
==========================================  ===========  ===========

Halving the straps halved the supply markers and took 13% off the
first pass's count; the M2 end-of-line markers at the cells' pins stay
(8,546 against 8,162 in the report). The straps went to 2.7 um for the
VSS drop at row ends beside macro halos (runs 06 and 09, 3.06% and
2.52% against 2.4% at 5.4 um), so the kit's pitch everywhere would trade
routing for that drop. Neither the probe's grid nor its later passes
were taken further, and no drop was computed for it.

3 Not done
----------

No routed database, sign-off run, hand-off view or own check on the
final netlist came out of run 22: the whole flow to global routing took
about an hour, but detailed routing had taken 3 h 22 min and four
passes with 4,764 markers left when it was stopped. The next run's
changes that this record supports: M5 straps at 5.4 um away from the
row ends beside macro halos, keeping 2.7 um there, with the drop
computed at global routing before routing; and the third full pass
back on 14-gcell tiles or left out, since on 7-gcell tiles it needs
42 GB. Cell padding on SDFHx1 and OA211x2 for their pin access is a
further candidate, which no probe has tried.

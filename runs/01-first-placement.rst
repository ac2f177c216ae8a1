Run 01: first placement of the full design
==========================================

The whole RTL was taken through synthesis, floorplan, global placement, scan
stitching, resizing and detailed placement at the 943 ps clock, slow corner.
The flow holds together and the floorplan and scan targets are met, but the
design is twice the planned size and about 900 ps short of its clock, so RTL
work comes before clock tree synthesis.

1 Setup
-------

The RTL was a frozen copy of ``rtl/`` (commit afdeaec with the working edits of
that hour), passed as ``LCE_RTL``. Settings are those of ``flow/config.mk``:
CORNER WC for synthesis, corners slow and fast for OpenROAD, Vt order LVT, RVT,
SLVT, an empty adder map, ``SYNTH_ARGS = -noabc`` and DFFHQx4 barred. Timing
figures below are the functional mode (``constraints/lce_func.sdc``) at the
slow corner with placement parasitics and ideal clocks, from a session of its
own on ``3_place.odb``.

The stage times on 8 threads are listed below.

==========================  ===========
stage                       wall time
==========================  ===========
synthesis (Yosys, ABC)      16 min 45 s
floorplan with repair       12 min 7 s
macros, taps, power grid    1 min 40 s
global placement            31 min 46 s
resize                      8 min 17 s
detailed placement          9 min 5 s
==========================  ===========

2 Results
---------

The table gives each stage's figures. The floorplan column is the flow's own
repair log, read with the flow's constraints; the others are the functional
mode.

====================  ==============  ==============  =====================
figure                synthesis       floorplan       detailed placement
====================  ==============  ==============  =====================
instances             104,888         104,888         115,359 (+6,051 taps)
cell area, um2        14,074          15,648 (scan)   16,754
utilization           n/a             48.1%           50.9%
flops                 21,657          21,657          21,657 + 136 lockups
SLVT share            11.2%           n/a             6.5%
setup WNS, ps         -625            -457            -898
setup TNS, ns         -1,559          n/a             -3,924
failing endpoints     7,240           6,281           10,974
hold WNS, ps          n/a             n/a             -9.0 (ideal clocks)
====================  ==============  ==============  =====================

The die is 165.78 by 248.67 um (aspect 1.500) with a 39,453 um2 core, against
the plan's 120 by 180 um, because synthesis gave 14,074 um2 of cells rather
than about 7,000. The scan swap made 21,416 flops on ``clk`` and 127 on
``ctl_clk`` into SDFH, and left the TAP's 114 flops on ``tck`` alone. The 16
chains hold 1,346 or 1,347 flops each.

A trial global route of the placed database (not kept) found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              912858        376299           41.22%             0 /  0 /  0
    M3             1311025        652612           49.78%             0 /  0 /  0
    M4             1003839        302433           30.13%             0 /  0 /  0
    M5              989005        249794           25.26%             0 /  0 /  0
    M6              670377         87919           13.11%             0 /  0 /  0
    M7              677954         17015            2.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1184211 um

.. figure:: 01-first-placement.png

   Cells after detailed placement (M1 and cell outlines). Metadata macros in
   the north band, merge macros on the south edge.

3 Diagnosis
-----------

Size. The RTL holds 21,657 flops, of which the line-wide registers make up most:
merge line 2,115, decompressor sector buffers 2,060, west store 1,853, west
return 1,671, east write 1,558, and in the compressor ``c1_line``, ``c2_line``,
``out_data`` and ``sum_word`` 1,024 each plus 1,488 of deltas. Placement then
added 19,163 buffers. At about 115,000 placed instances the design is more
than twice the specification's 50,000.

Timing. The worst paths start at the read queue head and run through the
dispatch decision into the 1,024-bit line multiplexer and the lane subtractors
of compressor stage C1::

    Startpoint: u_west.u_read.head[0]$_SDFF_PN0_
    Endpoint: u_comp.c1_delta[0][63]$_DFF_P_
                                1784.7   data arrival time
                                -897.7   slack (VIOLATED)

The same start feeds the west store (-701 ps), merge table (-617 ps), metadata
order table (-633 ps), dirty flags (-713 ps) and the metadata macro addresses
(-669 ps), so the dispatch stage is one cycle of compare, decision and wide
multiplexing. The CSR event counters miss by 744 ps on a 32-bit increment that
starts at the ``w_rr_ready`` input port. The flow's own report gives
``clk period_min = 1840.68``. The changes these call for are in the notes to
the RTL owners.

Placement. The picture shows the cells drawn to the middle, with empty strips
along the lower west edge and in the north corners. Global routing has room on
every layer, so congestion is not the limit at this size.

4 Changes that followed
-----------------------

The table lists what was changed after the run and its effect.

======================================  ==============  ===========================
change                                  before          after
======================================  ==============  ===========================
repair at floorplan on the worst 5%     over 1 h, cut   12 min (``TNS_END_PERCENT``)
a chain's ctl_clk flops kept together   136 lockups     14 (counted on this placement)
reset bounds in every mode              shift, capture  resets need no port budget
                                        failed sdc
======================================  ==============  ===========================

5 Checks and what was not run
-----------------------------

``scripts/check_floorplan.py`` passed on ``2_floorplan.odb`` and
``3_place.odb`` (utilization, channels and halos, pin sides and lane order,
macro orientation, layers, chains). On a copy with one macro moved into its
neighbour's channel and mirrored it failed with six misses, and it fails on a
file it cannot read.

``scripts/ci_place.tcl`` on ``3_3_place_gp.odb`` printed ``CI_PLACE PASS`` (no
constraint warnings, no unconstrained endpoint, macros legal, every supply pin
on its net, both grids connected). With the ``scan_out`` delays taken out of a
copy of the constraints it failed on 16 unconstrained endpoints.

``signoff run --early`` on ``3_3_place_gp.odb`` passed lock, placement,
exceptions and constrained. The sdc check failed because no ``[[timing.port]]``
entry covers the scan ports, nor the functional ports in shift mode. A
configuration in the build folder that adds those entries to the project's
own gave ``SIGNOFF PARTIAL`` with sdc passing 40 of 40 items.

Clock tree synthesis, routing, parasitic extraction, the power grid's drop and
hold with a built tree were not run on this design.

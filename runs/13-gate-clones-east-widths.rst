Run 13: clock gate clones and the widened east channels
=======================================================

Run 13 is the first placement of the RTL with the widened east channels
(``e_wd`` 512 bits, ``e_rr`` 1,024 bits one line a beat, the decompressor
taking a line a cycle), from commit 9b04e7a (RTL of commit e58b055), with
three flow changes made since run 11: register arrays mapped to flops before
the synthesis memory passes (commit 7b0925b), state machines kept in their
RTL encoding (commit e72c9ee), and the clock gates cloned beside their
registers after global placement (commit 8a8d4fb). It ran ``make cts`` with
``FLOW_THREADS=8`` in ``build/flow/run13``. Before it, the gate clones were
tried on run 11's own placement.

1 Clock gate clones on run 11's placement
-----------------------------------------

Synthesis gives one clock gate to each enable, and run 11's 35 gates each
drove 243 to 1,582 registers spread over up to 200 um of the block's
height. The tree builder put the gates' clock pins on a tree of their own
and clocked each one early by the delay of the whole buffer tree below it,
so after global routing the worst setup endpoints were gate enables. The
trial took run 11's ``3_3_place_gp.odb``, cloned every gate with
scripts/clock_gate_clone.tcl (clusters of at most 32 registers within 40 um,
``ICGx4`` LVT at the cluster's centre, 966 clones), and ran the flow's
resizing, detailed placement and tree stage on 4 threads (1 h 9 min). The
arrivals below were read at the slow corner from ``4_1_balanced.odb``, with
placement parasitics, before the tree stage's repair.

===========================================  ==========  ==============
figure                                       run 11      with clones
===========================================  ==========  ==============
clock gates                                  35          1,001
gate clock pin ahead of its registers, mean  187 ps      60 ps
the same, least and greatest                 133, 217    17, 70
gated registers' arrival, least to greatest  404-572 ps  421-496 ps
free registers' arrival, mean                453 ps      465 ps
===========================================  ==========  ==============

The tree stage's repair gave the figures below, read with
scripts/stage_timing.tcl on each ``4_cts.odb`` (placement parasitics).

=====================================  ===========  ===========
figure                                 run 11       with clones
=====================================  ===========  ===========
setup, slow                            -29.1 ps     -26.9 ps
setup TNS, slow                        -506 ps      -1,347 ps
hold, fast                             -72.2 ps     -49.1 ps
hold TNS, fast                         -17,894 ps   -6,529 ps
hold buffers, first and second pass    3,681+3,173  10,693+2,275
area added by hold repair              5.2%         4.2%
=====================================  ===========  ===========

With the clones no gate enable is among the worst setup endpoints, which
are the ``u_east.e_req_addr`` group of runs 09 to 11. The hold repair adds
more but smaller buffers. The clones went into the flow after global
placement, ahead of resizing, so that repair_design buffers the enable nets,
which now reach many gates.

2 Synthesis and placement of the widened east channels
-------------------------------------------------------

=====================================  ===============  ===============
figure                                 run 11           run 13
=====================================  ===============  ===============
synthesized cells                      111,210          114,826
registers with generated names         13               0
die                                    171.18 x 256.77  173.88 x 260.82
die area                               43,954 um2       45,352 um2
east pins                              857              1,657
clock gates after cloning              35               1,087
=====================================  ===============  ===============

The placement check passed (``CHECK FLOORPLAN PASS``) with the new pin
lanes. At detailed placement the first reading, with ideal clocks at the
slow corner, was -187.1 ps, all of it on the clock gates' ``SE`` pins from
the ``scan_en`` port::

    u_comp.u_cg_c3.u_icg_clone_1/SE (ICGx4_ASAP7_75t_L)  856.41 1043.55 -187.15 (VIOLATED)

The flow leaves ``scan_en`` free so that shift paths get hold repair, and
the thousand gate ``SE`` pins made it the largest net in the block. No
sign-off mode has these paths at the functional clock (``scan_en`` is held
at 0 in func, capture and bist, and shift runs at 10 ns), so commit a50b445
takes setup from ``scan_en`` out of the flow's constraints and keeps its
hold. Read without them, the placement misses the -47 ps bound by far:

==========================================================  =========  =========
path group, startpoint to endpoint                          worst      endpoints
==========================================================  =========  =========
``e_rr_valid`` (port) to ``u_decomp.word_from``             -167.4 ps  64
``u_decomp.word_from`` to ``u_decomp.sum_low``              -97.2 ps   466
``u_meta.m1_match_region`` to ``u_meta.m2_aux_tag``         -84.0 ps   22
``e_rr_valid`` to ``u_decomp.g_buffer``                     -76.9 ps   64
``u_meta.u_fill.head`` to ``u_east.u_write.g_buffer``       -74.7 ps   58
``u_decomp.g_buffer`` to ``u_west.u_return`` gate enables   -70.8 ps   13
``u_merge.u_table.answered_q`` to ``u_merge.u_table.code``  -67.5 ps   64
``e_wd_ready`` (port) to ``u_east.u_write`` gate enables    -61.6 ps   6
==========================================================  =========  =========

The first, fourth and last groups break the specification's rules that every
east port is registered at the boundary and that a clock gate's enable comes
from a register. The decompressor's per-word buffer select fans out to the
whole line's adders in its first cycle. These are RTL faults of the new
decompressor and east write unit, and they go back to the RTL. The metadata
and merge groups did not appear in run 10's placement (-11.4 ps), and
``lce_meta.sv`` is unchanged since then, so they are taken as placement
effects of the larger faults until a placement without them shows
otherwise.

.. image:: 13-placed-units.png

The picture shows run 13's placed block, standard cells coloured by unit
(scripts/unit_picture.py).

3 Clock tree
------------

The tree stage ran to its end in 49 min on 8 threads (3.5 GB), before the
constraint change above, so its repair also chased the ``SE`` pins. The
figures below were read from ``4_1_balanced.odb`` (arrivals, before repair)
and from ``4_cts.odb`` (slack, with setup from ``scan_en`` left out), at
the slow corner for setup and arrivals and at the fast one for hold, with
placement parasitics.

==============================================  ======================
figure                                          run 13
==============================================  ======================
clock gates after cloning                       1,087
gate clock pin ahead of its registers           59 ps mean, 17 to 69
gated registers' arrival                        424 to 484 ps
free registers' arrival                         420 to 526 ps, mean 452
``clk`` minus ``ctl_clk`` mean arrival          -10.6 ps (13 buffers)
clock leaves split                              7
hold buffers, first and second pass             12,911 + 1,366
setup, slow                                     -101.5 ps
setup TNS, slow                                 -92.0 ns
hold, fast                                      -29.9 ps
==============================================  ======================

The worst setup endpoints are the enables of the decompressor's line buffer
gates (``u_decomp.g_buffer[1].u_cg_load`` clones, -89 to -101 ps), which
``e_rr_valid`` reaches through logic, the fault of the first group above.
The run went no further, because its RTL is being changed at those paths.
Global and detailed routing, the own checks and sign-off were not run on
this RTL.

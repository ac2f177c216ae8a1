Run 02: placement after the first RTL timing changes
====================================================

The RTL after its first round of timing changes (per-stage compressor advance,
a registered compressor select, shorter datapath paths) was placed with the flow
of run 01 plus the changes that run called for. The worst slack went from
-898 ps to -222 ps and the failing endpoints from 10,974 to 6,753. The size
barely moved, so the die stays about 166 by 249 um.

1 Setup
-------

The RTL was a frozen copy of ``rtl/`` taken after commit b14e980, in its own
build folder (``FLOW_BUILD=build/flow/run02``). The flow differed from run 01
in three ways: repair on the worst 5% of endpoints, a chain's ``ctl_clk`` flops
kept together, and reset bounds in every mode. Timing figures are the
functional mode at the slow corner with placement parasitics and ideal clocks.

The stage times on 8 threads are listed below.

==========================  ===========  ===========
stage                       run 01       run 02
==========================  ===========  ===========
synthesis (Yosys, ABC)      16 min 45 s  10 min 44 s
floorplan with repair       12 min 7 s   4 min 41 s
global placement            31 min 46 s  25 min 15 s
resize                      8 min 17 s   7 min 44 s
detailed placement          9 min 5 s    8 min 56 s
==========================  ===========  ===========

2 Results
---------

The table compares the two runs after detailed placement.

====================  ====================  ====================
figure                run 01                run 02
====================  ====================  ====================
instances             115,359               106,828
taps                  6,051                 6,068
buffers               19,163                12,591
cell area, um2        16,754                16,203
die, um               165.78 x 248.67       166.32 x 249.48
utilization           50.9%                 49.2%
scan flops            21,543                21,171
lockup latches        136                   6
SLVT share            6.5%                  8.6%
setup WNS, ps         -898                  -222
setup TNS, ns         -3,924                -348
failing endpoints     10,974                6,753
hold WNS, ps          -9.0                  -9.8 (ideal clocks)
route overflow        0                     0
====================  ====================  ====================

Synthesis gave 104,044 cells with 21,215 flops on DFFHQN and 15.4% SLVT, and
only 32 failing endpoints before placement, all on one unbuffered gate into
``u_mflag``'s upper write data. The floorplan's repair left 38 violators,
the worst being ``test_mode`` into ``s_axil_arready`` (-236 ps), which no
sign-off mode has because every mode holds ``test_mode``.

The trial global route again found room on every layer::

    M2              921291        360593           39.14%             0 /  0 /  0
    M3             1320174        622780           47.17%             0 /  0 /  0
    M4             1009864        300790           29.79%             0 /  0 /  0
    M5              993456        221106           22.26%             0 /  0 /  0
    M6              675605         77522           11.47%             0 /  0 /  0
    M7              682316          9305            1.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1123503 um

.. figure:: 02-placement-after-rtl-timing.png

   Cells after detailed placement (M1 and cell outlines).

3 Diagnosis
-----------

The dispatch path of run 01 is gone. The worst groups now are below.

===============================  =====================================  ========
endpoints                        start of the worst path                slack
===============================  =====================================  ========
state macros ``wd_in``           ``u_meta.u_fill.arrived``              -222 ps
``u_west.u_store``               ``u_meta.u_order.comp_select_store``   -162 ps
``u_meta.u_sub``                 ``u_meta.u_fill.arrived``              -158 ps
``u_west.u_return``              ``u_decomp.line_id``                   -151 ps
``u_east.u_write``               ``e_req_ready`` input                  -144 ps
``u_comp.c1_lane``               ``u_meta.u_order.comp_select_store``   -142 ps
``u_merge.u_line``               ``u_decomp.line_id``                   -112 ps
``u_meta.u_order``               ``e_req_ready`` input                  -112 ps
===============================  =====================================  ========

The state macro write data is built from the fill's arrival flag through 20
levels of compare and merge before the macro's 50 ps setup::

    Startpoint: u_meta.u_fill.arrived[0]$_SDFFE_PP0P_
        189   885 ^ _107902_/Y (AO221x1_ASAP7_75t_R)
       1086   data arrival time
       -221   slack (VIOLATED)

A fill merged with buffered codes should be registered before the state
write. The compressor's input select and the decompressor's line id each fan out
across line-wide data, and the east ready input still passes through logic
with 470 ps used outside the block.

In capture mode the reset bypass reaches ``e_rr_ready`` at -1.3 ps, the only
path that mode adds. The placement picture looks like run 01: cells drawn to
the middle, empty strips on the lower west edge and in the north corners.

4 Clock tree trial
------------------

The clock tree step was started on this placement to try its hooks. The 16
SRAM clock pins were held off the tree and hung on register leaves after it,
and the constraints were read again against the built tree. The tree report,
taken before repair, shows the skew that the next runs must deal with::

    Clock clk
     454.03 source latency u_meta.u_order.store_stuck[1]$_SDFF_PN0_/CLK ^
    -194.46 target latency u_comp.u_cg_c1_line.u_icg/CLK ^
     273.77 setup skew
    Clock ctl_clk
     160.05 source latency u_csr.write_address[0]$_SDFFE_PN0P_/CLK ^
    -128.11 target latency u_csr.cfg_enc_enable[0]$_SDFFE_PN1P_/CLK ^

The ``ctl_clk`` tree is about 300 ps shorter than the ``clk`` tree while the
two are timed as one synchronous pair. Repair after the tree found 9,291
failing endpoints, the worst at ``s_axil_arready`` (-751 ps) through
``test_mode``, a path that no sign-off mode has. It was stopped after 300
iterations in 20 minutes. A flow constraint file that holds ``test_mode`` at 0
and leaves ``scan_en`` free gave, read on this placement, the functional mode's
-222 ps; it is not yet in the flow, because it has not been through a clean run.

5 Checks and what was not run
-----------------------------

``scripts/check_floorplan.py`` passed at the floorplan and after detailed
placement, with 16 chains of 1,323 or 1,324 flops. The macro grid still gives
159 PDN-0110 warnings where an M5 strap crosses the end of a macro supply pin;
each leaves out one via and the pin keeps the others. The clock tree was not finished, and
routing and the power grid's drop were not run.

Run 11: the level rebuilt with tree-stage margins and leaf splits
=================================================================

Run 11 builds the whole level again on a new machine, whose build folder
started empty. It ran ``make handoff sources FLOW_THREADS=12
FLOW_BUILD=build/flow/run11`` in the project's tree. Synthesis, the
floorplan and placement ran from commit ddfd5c6; the tree stage and
everything after it from commit 59e4be1, which was committed while
placement ran and changes only the tree and global-route stages. The RTL
is that of commit 0f573ae, unchanged since run 09. As soon as the final
stage had written its database, ``signoff run signoff/lce.toml -D
flow=build/flow/run11 --out build/signoff/lce11 --record`` and ``make
own-checks`` started side by side with the hand-off views; this is what
``make signoff`` runs, but not in one target.

1 Changes since run 10
----------------------

Commit 59e4be1 moves two of the ECO stage's repairs ahead of routing,
each for a miss of run 10, since the ECO stage reroutes the whole block and
so costs as much as the flow's own detailed routing.

=====================================================  ==========================================
change                                                 miss of run 10
=====================================================  ==========================================
long clock leaves split after the tree, from 60 ps     clock slew 132.4 ps at TT on 41 pins; port
at the slow corner (placement parasitics); the         skew 59.1 ps at SS on 6 registers
split of the ECO stage, now in
scripts/clock_leaf_split.tcl
28 ps of hold uncertainty on the 16 SRAM clock pins    hold -22.0 ps at FF, 223 of 248 endpoints
during the tree stage's repair, 20 ps over the         at SRAM inputs
common 8 ps
setup repair to 25 ps after the tree and after         setup -3.2 ps after global routing became
global routing (``LCE_SETUP_MARGIN``)                  -36.1 ps once routed
=====================================================  ==========================================

The scan reorder fix of commit 983f4d5 runs in a full pass for the first
time. It put ``u_rst_sync_ctl.stage1`` behind ``scan_lockup_9_701``, at
the front of its ``ctl_clk`` run, where it feeds only the next flop's scan
input (``build/flow/run11/scan/chains.txt``, chain 9, position 702).

2 Flow
------

==============================================  ====================  ====================
figure                                          run 10                run 11
==============================================  ====================  ====================
synthesized cells                               111,210               111,221
clock leaves split after the tree               none                  8
hold buffers after the tree                     3,938 + 2,780         3,681 + 3,173
setup after the tree, slow                      -0.1 ps               -19.5 ps
hold after the tree                             +13.0 ps              +14.7 ps
setup after global-route repair, slow           -3.2 ps               -19.0 ps
hold after global-route repair, fast            not read              -12.2 ps
global-route overflow                           0                     0
global-route wire length                        not recorded          1,294,945 um
detailed-route markers, first pass / last       49,551 / 0            49,117 / 0
wire length                                     1,059,162 um          1,062,175 um
vias                                            1,468,742             1,475,889
==============================================  ====================  ====================

The tree and global-route figures are the flow's own, with placement and
global-route parasitics, but for the global-route slack, which a script
read from ``5_1_grt.odb`` with global-route parasitics (scripts/stage_timing.tcl). Stage times
on 12 threads: synthesis 9 min, placement 23 min, the tree stage 53 min,
global routing with its repair 33 min, detailed routing 3 h 15 min (peak 48.8 GB, with 32 GB of swap on this
machine). The router's passes read::

    [INFO DRT-0199]   Number of violations = 49117.     (iteration 0, 44 min)
    [INFO DRT-0199]   Number of violations = 8312.      (iteration 1, 37 min)
    [INFO DRT-0199]   Number of violations = 6731.      (iteration 2, 45 min)
    [INFO DRT-0199]   Number of violations = 219.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 3.         (iteration 4)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 7)


The tree stage split 8 leaves, among them
``clknet_leaf_11_u_west.u_store.head_clock`` (2 of 8 sinks 80.6 um away)
and ``clknet_leaf_6_u_merge.u_line.g_register[1].g_beat[0].beat_clock``
(1 of 9 sinks 91.5 um away). Setup after the tree and after global
routing is worse than run 10's. At global routing the worst endpoints are
clock gate enables (``u_east.u_write.g_buffer[1].u_buffer_gate.u_icg/ENA``
-19.0 ps, four ``u_decomp`` gates -15.5 to -18.4 ps): the gate's clock pin
arrives at 192 ps against 479.5 ps at the launching register, so the
enable has some 650 ps; the repair stood at -19.4 ps from its 224th
iteration to its 600th and ended at -19.0 ps. Hold at FF is -12.2 ps at ``u_mdata0`` address
pins after global routing, although the tree stage left SRAM inputs 35 ps
of margin: setup repair after global routing made 610 VT swaps, some on
these paths, whose setup at the SRAM was the worst endpoint when it began
(-62.4 ps at ``u_mdata0.u_ram/wdata_in[21]``).

.. image:: 11-routed.png

The picture shows M6 and M7 only, since fill covers every row.

3 Sign-off and own checks
-------------------------

Under way at the commit that adds this record; its results follow in a
later commit.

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

3 Sign-off
----------

The sign-off run inside ``make signoff`` had not finished when this record
was first written, and its results are not in this version of it. The
checks that had reported by then: electrical passes in every mode and
corner and ir passes (both against pending rows of run 09 that no longer
apply), crossings fails on ``reset/ctl_rst_n`` (the synchronizer's first
stage feeds ``scan_lockup_9_718``, fixed in the flow by commit 983f4d5
for the next run), slack is open with setup -36.1 ps at SS on 120
endpoints and hold -8.5 ps at SS, -22.0 ps at FF, and clocks fails on port
skew (59.1 ps at SS) and clock slew at TT (132.4 ps on 41 pins).

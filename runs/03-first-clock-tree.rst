Run 03: first clock tree and global route
==========================================

Run 03 took the landed RTL of commit a0995ae (16 lanes) through placement,
the clock tree and global routing, to try the steps after placement on the
full design. It stopped in the repair after global routing, which went round
on one endpoint that no sizing could reach, so detailed routing was not run.
What it found decided the RTL changes of commit 0c8e60d and the flow changes
of commits 0d30833, 6aa37c1 and the scan reorder after the tree.

1 Setup
-------

The flow constraints now come from ``constraints/lce_flow.sdc``, which holds
``test_mode`` at 0 as every sign-off mode does. The RTL was a frozen copy in
its own build folder (``FLOW_BUILD=build/flow/run03``) on 8 threads. This
machine is faster than that of runs 01 and 02, so stage times are not
comparable between the records.

==========================  ===========
stage                       time
==========================  ===========
synthesis                   5 min 32 s
floorplan                   0 min 48 s
global placement            14 min 38 s
resize                      1 min 6 s
detailed placement          1 min 41 s
clock tree with repair      30 min 55 s
==========================  ===========

2 Placement
-----------

Synthesis gave 102,160 cells (17,086 um2). The die came out 165.24 by
247.86 um, and placement filled 48.7% of the 39,190 um2 core. With ideal
clocks the worst slack was -172.7 ps and the total -216 ns. The failing
endpoints group by start point as below (slow corner, placement
parasitics).

=======  =========  ==========================================================
slack    endpoints  start and end
=======  =========  ==========================================================
-172.7   96         ``e_req_ready`` to the east write buffer and its gate
-163.5   221        ``u_meta.u_fill.arrived`` to the state macros' write data
-148.9   416        ``e_req_ready`` to the ORT
-101.1   342        ``u_meta.u_fill.arrived`` to ``u_meta.u_sub``, ``u_flags``
-92.5    207        ``u_decomp.line_id`` to the west return register
-65.3    95         ``u_merge.u_line.merged`` to ``u_comp.c1_lane``
-64.2    1,049      ``u_merge.u_line.held`` to the metadata tables
=======  =========  ==========================================================

The fabric's ready entered a cone that reached hundreds of enables, and the
fill slots' arrival flags reached the macros' write data through the merge
of a state word. Commit 0c8e60d puts a holding register behind the ``e_req``
and ``e_wd`` port registers, registers the next fill write a cycle ahead,
reads the ORT's kind with its code and makes merge idle a flop.

3 Clock tree
------------

The ``ctl_clk`` tree came out 263.5 ps shorter than the ``clk`` tree, while
the two are timed as one synchronous pair. The hook after the tree now puts
buffers at the root of the earlier tree until the mean arrivals agree::

    post cts: clk minus ctl_clk mean arrival 263.5 ps after 0 buffers
    post cts: clk minus ctl_clk mean arrival 275.2 ps after 1 buffers
    post cts: clk minus ctl_clk mean arrival 250.9 ps after 2 buffers
    post cts: clk minus ctl_clk mean arrival 8.5 ps after 12 buffers

The first buffer takes the long root wire off the port's weak driver and
shortens the tree, so from the second on the step is steady (24 ps), and
the hook then puts the rest in together.

Against the built tree the worst slack fell to -509.6 ps. Port budgets count
from the mean register arrival (439 ps), while a clock gate's clock pin sits
above its gated subtree (223 ps) and the gate needs 88.5 ps of setup::

    470.00  954.57 v input external delay
    ...
    32.31 1559.04 ^ u_east.u_write.g_buffer[0].u_buffer_gate.u_icg/ENA
     4.06 1165.97 ^ u_east.u_write.g_buffer[0].u_buffer_gate.u_icg/CLK
   -88.50 1049.47   library setup time
   -509.57   slack (VIOLATED)

A port may therefore reach only a register, and a clock gate's enable must
come from a register, which the holding registers of commit 0c8e60d give.
Repair after the tree reached -247.3 ps and stalled on that endpoint, and
the repair after global routing did the same for over 2,400 iterations.
Both repairs are now capped at 1,500 iterations.

4 Hold and the scan chains
--------------------------

Hold repair after the tree found 21,206 endpoints and inserted 21,590 hold
buffers, 7.8% more cell area, which is at the limit of the specification's
8% hold-buffer share. Most endpoints were scan inputs. The chains are
stitched in placement order before the tree exists, so neighbours on a chain
hang on leaves of different gated subtrees; leaf nets of the line-wide
registers span up to 100 um.

The chains are now reordered after the tree (``scripts/scan_reorder.tcl``):
within each run of one clock, flops on the same leaf net follow each other,
and membership, lockup latches and each chain's last flop stay. On this
run's tree, read at the fast corner with the flow's constraints, it moved
15,637 scan inputs and changed the hold misses as below.

==========================  ==============  ==============
fast corner, before repair  stitched order  leaf order
==========================  ==============  ==============
endpoints below 0 ps        13,037          6,084
endpoints below 15 ps       20,978          9,837
total negative slack        -203.1 ns       -97.4 ns
scan inputs below 0 ps      7,964           1,118
==========================  ==============  ==============

The misses left after the reorder are mostly data inputs (4,600), between
registers under different clock gates, and are left to hold repair.

Two other trials on this run's placement were not adopted. Cloning each
clock gate for every 32 sinks (581 clones) moved the gates' clock pins about
80 ps later, but its enables then need a buffer tree of their own, and with
registered enables the gain is small. A cluster diameter of 20 um left the
leaf nets as wide as before (mean half-perimeter 21.9 and 22.9 um).

5 Global route and what was not run
-----------------------------------

Global routing found room on every layer before the repair::

    M2              905163        373494           41.26%             0 /  0 /  0
    M3             1300042        622448           47.88%             0 /  0 /  0
    M4              995020        300114           30.16%             0 /  0 /  0
    M5              979969        234623           23.94%             0 /  0 /  0

The run was stopped in the repair after global routing. Detailed routing,
the GDS, the final report and sign-off were not run on it. The figures of
section 4 come from separate OpenROAD sessions on the database saved before
repair (``4_1_balanced.odb``), not from the flow's own repair.

.. image:: 03-first-clock-tree.png

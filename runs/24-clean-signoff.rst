Run 24: make signoff from a clean checkout, with the swap ECO in it
===================================================================

Run 24 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 5919458 (frozen RTL of commit de99553), in a worktree whose build
folder started empty. It is the first whole level with the routing
schedule of commit 8fff225 and with the swap ECO inside ``make signoff``:
the flow to GDS in build/flow, ``make eco-swap`` into build/signoff-db,
then the sign-off command on build/signoff-db (10 cores, in the
background) beside the hand-off views and then the own checks on the same
database. The clock tree changes of commit 3965de0 (run 25) came later and
are not in it. The machine had 15 cores and 48 GB; 24 GB of swap space was
added outside the project before the run. Run 25's tree stage and global
routing shared the cores with it from 02:42 to 04:40, and slowed its
global routing and the first routing pass.

1 Flow to global routing
------------------------

Started at 01:39. Stage times on 7 threads (from the flow's logs):
synthesis 7 min, floorplan 1.5 min, global placement 11.5 min, the rest of
placement 3.5 min, the tree stage 26 min and global routing with its
repair 37 min. The databases after placement, the tree stage and global
routing are identical, byte for byte (sha1), to run 22's, which was built
from the same flow inputs on the same thread count in another folder.

2 Detailed routing and the stages after it
------------------------------------------

======  ========  ==========  ========================
pass    time      markers     router's memory, peak
======  ========  ==========  ========================
0       54.8 min  37,245      29.3 GB
1       78.9 min  7,762       32.7 GB
2       54.5 min  306         41.2 GB
3       7.0 min   3           41.2 GB
4       0.4 min   0           41.2 GB
======  ========  ==========  ========================

The stage took 3 h 26 min (process peak 42.2 GB, no swap space used),
against run 23's 2 h 23.5 min for the same five counts: the first two
passes shared the cores with run 25 and with CI on a fresh clone, and the
third ran alone but took 54.5 minutes against 40.4. Fill, the final report
(7.5 min) and GDS followed.

The routed and final databases and the final netlist are identical, byte
for byte (sha1 of ``5_2_route.odb``, ``6_final.odb`` and ``6_final.v``),
to run 23's, so the flow from a clean checkout repeats run 23 exactly on
this machine at these thread counts. Its layout picture is therefore run
23's (runs/23-routed-units.png, drawn from the identical ``6_final.odb``).

.. image:: 23-routed-units.png

3 Swap ECO
----------

``make signoff-db`` (``make eco-swap`` from build/flow into
build/signoff-db): setup -1.9 ps at SS and hold -0.8 ps at FF before it,
three cells swapped, +6.0 ps and +5.1 ps after it, as in run 23's ECO; its
final netlist is identical (sha1) to run 23 ECO's. The ECO itself took
about 3 minutes, and with its final report and GDS about 14.

4 Sign-off, cut short
--------------------

At 06:55 the sign-off command started on build/signoff-db, beside the
hand-off views and then the own checks. The working session that ran it
ended a few minutes later, and every process of the run stopped with it:
the command's log ends after its lock (2 of 2), size (2 of 2), placement
(4 of 4) and structure (7 of 7) checks, all passed, with frozen, rebuilt
and antenna not applicable; the hand-off views stopped after the GDS merge
and the bump sources, and the own checks never started. ``make signoff``
printed no verdict and ``--record`` wrote no runs/signoff.csv. So run 24
gives no sign-off result beyond those four checks; the split sign-off runs
of run 23 ECO (runs/23-routed-signoff.rst), whose database is identical,
stand for it, and the clocks, sdc, constrained, exceptions, goals and
record checks have never ended on a routed database of the frozen RTL.
Run 26 repeats the whole level with the clock tree changes of run 25.

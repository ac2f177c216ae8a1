Run 11 hand-off: views, chain order and TAP map, read back
===========================================================

The hand-off targets were rebuilt so that every view is read back by the
tool that consumes it, the constraints of each mode stand alone, and the
test team gets the chain order and the TAP map as files. They were run on a
copy of run 11's final database (``make handoff-views
FLOW_BUILD=build/run11 FLOW_THREADS=2``), in a build folder of their own,
with the RTL of commit 0f573ae, whose east ports have the old widths. The
whole target took 65 min 38 s and ended with ``HANDOFF CHECK PASS``. Its
sessions ran the scripts of commit b9bc7a0, and the abstract check that of
commit 025622f, which differs from it in that check and in comments.

1 Views
-------

Each corner's Liberty view and the abstract, netlist, GDS and chain order
came from one session a corner. Each mode's stand-alone constraints came
from one session with both corners, which reads the sign-off constraints of
the mode, records its figures and writes the constraints out resolved. The
run times are below.

=======================  ========  ======================================================
session                  time      wrote
=======================  ========  ======================================================
``handoff_slow``         233 s     ``lce_slow.lib``, ``lce_slow.spef``, ``lce.lef``,
                                   ``lce.v``, ``lce.gds``, ``lce_scan_order.json``
``handoff_fast``         234 s     ``lce_fast.lib``, ``lce_fast.spef``
``handoff_sdc_func``     345 s     ``lce_func.sdc`` and its figures
``handoff_sdc_shift``    301 s     ``lce_shift.sdc``
``handoff_sdc_capture``  325 s     ``lce_capture.sdc``
``handoff_sdc_bist``     395 s     ``lce_bist.sdc``
``tap_map_check.py``     27 s      ``lce_tap_map.json``
=======================  ========  ======================================================

2 Read-back
-----------

Each mode's read-back linked ``lce.v`` against the kit's cell and macro
views, read ``lce_slow.spef`` and ``lce_fast.spef`` under their corners and
then the mode's stand-alone constraints. The figures equalled those of the
writing session on the database in every mode and corner. The tool's lines
for ``func``::

    readback func unannotated drivers 1448, of which 1448 drive no net
    readback func    slow max worst    -18.61 ps (database    -18.61)  total     -168.93 ps (database     -168.93)
    readback func    fast min worst    -17.09 ps (database    -17.09)  total      -83.84 ps (database      -83.84)
    readback func    failing max endpoints 22 (database 22)
    readback func    failing min endpoints 14 (database 14)

The worst slack of each mode is below, with the failing endpoints where it
is negative.

=========  ==============  ===========  ===========  ==============  =========
mode       setup, slow     hold, slow   setup, fast  hold, fast      time
=========  ==============  ===========  ===========  ==============  =========
func       -18.61 ps, 22   4.58 ps      193.55 ps    -17.09 ps, 14   535 s
shift      808.05 ps       31.71 ps     889.94 ps    -17.09 ps, 6    520 s
capture    -18.61 ps, 22   4.58 ps      193.55 ps    -17.09 ps, 14   472 s
bist       -18.61 ps, 22   4.58 ps      193.55 ps    -17.09 ps, 14   522 s
=========  ==============  ===========  ===========  ==============  =========

The sign-off run of run 11 gave -18.6 ps on 22 endpoints for setup at SS
and -17.1 ps on 15 endpoints for hold at FF, against 14 here. Sign-off loads
three corners and the hand-off sessions two, which may account for the one
endpoint; it was not traced.

The first pass of the read-back failed in every mode on the parasitic
annotation. Its summary could not be read at first, because
``with_output_to_variable`` does not catch the report in OpenROAD, and once
it was read through the logger, 1,448 drivers had no parasitics. All of them were the output
pins of the tree's dummy loads (``clkload*``), which drive no net, so the
check now counts only drivers whose net reaches another pin. The abstract's
first pass failed on the supply pins, which the Liberty view lists as pins
and the LEF as power and ground pins, and on the ``current_design`` line of
the constraints, which names the block inside the test top. The first form
of the abstract check also took the Liberty pins from the linked instance,
whose pins come from the LEF, so a pin missing from the Liberty could not
fail; the bad-input run below showed it, and the check now reads each
corner's Liberty cell.

The abstract, the layout and the chain order were read back as below.

========================  ======  ===================================================
check                     time    result
========================  ======  ===================================================
``readback_abstract``     2 s     1,629 signal pins alike in LEF, Liberty and netlist
``handoff_gds_check.py``  8 s     outline 171.18 by 256.77 um, and 1,657 pin shapes on
                                  M4 (744), M5 (142), M6 (743) and M9 (28), each
                                  labelled and equal to the LEF's
``scan_order_check.py``   19 s    16 chains equal to the netlist trace and to
                                  ``chains.txt``
========================  ======  ===================================================

Through the abstract with propagated clocks and budgets counted from the
block's clock pins, outputs miss setup by up to 210.1 ps at the slow corner
(``e_wd_valid``) and inputs miss hold by up to 214.8 ps at the fast corner
(``e_rr_data[281]``), which is the block's insertion delay. With ideal
clocks at the top the figures were not usable: ``s_axil_rdata[20]`` missed
hold by 106.9 ps at the fast corner with an arc of -98.9 ps, although the
view's table for that arc starts at 309 ps and the netlist read-back shows
44 ps of slack on the same output. The abstract is therefore timed with
propagated clocks. How OpenSTA treats the view's clock tree paths under
ideal clocks was not traced.

3 Failing inputs
----------------

Each check was run once on a bad input, which was not kept.

==========================  ==============================================  ====================================================
check                       bad input                                       result
==========================  ==============================================  ====================================================
``scan_order_check.py``     the chain order with two neighbouring flops of  4 failures, the swapped position, the order against
                            chain 4 swapped and chain 9's length one short  ``chains.txt``, the length and the shortest chain
``handoff_gds_check.py``    the LEF with ``e_req_valid`` renamed and        5 failures, the moved shape from both sides, no
                            ``w_st_valid``'s shape moved up 48 nm           label on either pin, and the old label unmatched
``handoff_readback.tcl``    ``lce_func.sdc`` with one reference pin         ``[WARNING STA-0363] pin ... not found``, then
                            misspelt                                        ``[ERROR STA-0130]``; no ``READBACK PASS`` line
``handoff_abstract.tcl``    the same bad LEF                                the renamed pin against the Liberty and the netlist
                                                                            both ways, and the constraints' missing port
``tap_map_check.py``        a copy of the RTL whose ascending march steps   ``TAP MAP FAIL no pass rise after cycle 58071``, as
                            the address by 2                                the run never ended
==========================  ==============================================  ====================================================

The misspelt reference pin stops ``read_sdc`` with an error, so the
read-back's own check of the constraints' warnings was not reached there. The
abstract's bad-input run did reach the same check, through the warnings
that the constraints gave for the renamed port.

4 Not checked
-------------

After the run the read-back's count of open drivers was changed to test for
an unconnected pin before asking for its net's pins, which had filled the
logs with ``net 'NULL' not found`` warnings and doubled its time. The
read-back of ``func`` was then run again with both corners: the same 1,448
open drivers and figures, ``READBACK PASS func``, in 262 s against 535 s.
The other modes and the whole target were not run again.

The Liberty arcs were not compared with the netlist's port paths one by one,
so the abstract's figures show only that its arcs link and time. The TAP map
check runs on the RTL, not on the final netlist, whose BIST run is the
project's own netlist check (181 s on run 11, done and pass for all 11
macros). The views of the revised east ports have not been built.

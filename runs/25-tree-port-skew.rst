Run 25: SRAM clock buffers and trunk repeaters, judged at global routing
=======================================================================

Run 25 is a probe of the tree stage. It takes run 22's placement
(``3_place.odb`` of the frozen RTL, commit de99553, the flow of commit
570dfb5, which run 23 routed) and runs the tree stage and global routing
again with the changes below, on 4 threads beside run 24's detailed
routing. It was not routed. The figures of run 22 at the same stages are
the baseline; both were read with the same scripts.

1 Cause
-------

On run 23's routed database the project's own figures gave the ``clk``
port registers 370.7 to 474.9 ps at SS, against 401.1 ps, the mean arrival
of all 25,980 ``clk`` registers that the port skew limit counts from:
37 registers over the limit of 47.15 ps (5% of the period), the worst 73.8
ps late. The clock paths of the worst (``u_east.u_write.drain_copy[*]``
and ``u_decomp.g_select[*]``) showed two causes:

- The SRAM clock pins had been joined to the leaf net of the nearest
  register. A pin is 25 fF, against about 0.6 fF for a flop, so the two
  clock pins of ``u_mflag`` loaded the drain registers' leaf
  (``clknet_leaf_361_clk_regs``) to 55.5 fF, 80 ps of slew at the flops
  and about 30 ps of extra delay. Every one of the 13 clock pins over the
  60 ps clock slew limit at TT on run 23 (worst 94.3 ps, from the kit's TT
  views and the routed parasitics) sits on such a leaf.
- The tree builder's fifth-level net ``clknet_5_10_0_clk_regs`` ran from its
  ``BUFx8`` at (98.8, 65.6) um to leaf buffers up to 105 um away in the
  south-east corner, 190 um of wire on M4 to M6 with 11 loads, and took
  125 ps at SS from its buffer's input to the far leaves, against 70 to 106
  ps for the other nets of that level.

2 Changes
---------

- scripts/clock_macro_leaf.tcl (sourced by flow/post_cts.tcl): each SRAM
  clock pin leaves the register leaf for a ``BUFx12f`` of its own, fed from
  the net that feeds that leaf's buffer, placed a third of the way from the
  pin to the leaf buffer. One buffer for a macro's two pins was tried
  first: 59.7 ps of slew at TT at ``u_mdata0``'s write clock, at
  placement; with a buffer for each pin, 32.1 ps.
- scripts/clock_trunk_repeat.tcl: a trunk net (sinks all clock buffer
  inputs) whose sinks lie over 50 um from its driver (LCE_TRUNK_REACH)
  gets, for each group of two or more such sinks within 50 um, a
  ``BUFx12f`` halfway to the group's centre; the driver becomes a
  ``BUFx16f``.

How the changes were chosen, on the tree stage's balanced database
(``4_1_balanced.odb``, before timing repair, placement parasitics, SS):

======================================================  =================
port registers against the mean of all clk registers    from, to (ps)
======================================================  =================
run 22                                                  -25.2, +70.4
repeater at the group's centre, driver kept a BUFx8     -25.3, +69.1
and SRAM clock buffers (one for each macro)             -25.4, +58.5
and the driver a BUFx16f                                -25.4, +44.0
and the repeater halfway                                -25.4, +29.1
the flow with all of it (one buffer for each SRAM pin)  -36.4, +36.4
======================================================  =================

The second row is a first tree-stage run with the repeater at the group's
centre and no SRAM buffers; rows three to five are edits applied in turn,
in one session, to its balanced database: the SRAM buffers by
scripts/clock_macro_leaf.tcl in its first form (one buffer for each
macro), then the driver's size and the repeater's place by hand. The last
row is the tree stage run with the committed flow.

3 Results
---------

===========================================  ===============  ===============
figure                                       run 22           run 25
===========================================  ===============  ===============
port registers from the mean, SS, tree       -25.2 / +70.4,   -36.4 / +36.4,
stage (placement parasitics)                 27 over          none over
clock pins over 60 ps at TT, tree stage      7, worst 78.6    0, worst 32.1
hold buffers, tree stage                     8,241 + 380      7,941 + 197
worst setup after the tree stage's repair    -30.3 ps         -10.1 ps
setup violations at the start of global      1,387, -60.8     1,081, -39.3
routing's repair (25 ps margin)
setup, global routing, SS                    +13.8 ps         +11.2 ps
hold, global routing, FF                     +2.8 ps          +2.5 ps
hold buffers in global routing's repair      340              131
overflow, global routing                     0                0
wire length, global routing                  1,484,636 um     1,483,648 um
port registers from the mean, global         -27.7 / +70.3,   -36.4 / +38.9,
routing, SS                                  22 over          none over
the same at FF                               -14.2 / +64.8,   -16.9 / +39.3,
                                             36 over          none over
===========================================  ===============  ===============

The port figures count the 3,366 ``clk`` registers on paths to or from the
``w_*`` and ``e_*`` ports, each against the mean arrival of all ``clk``
registers at that corner, as the sign-off command's clocks check does; they
are the project's own reading (probe scripts in the build folder, not in
the repository), with the parasitics of the stage, and the sign-off
command has not judged this run. Run 23, routed from run 22's global
routing, read its latest port register 3.5 ps later at SS (+73.8 against
+70.3 ps); the +38.9 ps here leaves 8.2 ps to the limit. The tree stage took 37 minutes and global routing
44, both slowed by sharing the cores with run 24's router.

.. image:: 25-global-route-units.png

The picture (scripts/unit_picture.py on ``5_1_grt.odb``) shows the block
after global routing with its macros, pins and the standard cells coloured
by unit.

4 Decision
----------

The changes are kept (flow/post_cts.tcl, scripts/clock_macro_leaf.tcl,
scripts/clock_trunk_repeat.tcl, LCE_TRUNK_REACH in flow/config.mk). Run
24, started before them, is a clean ``make signoff`` of the flow without
them; the next clean run takes them. Neither the routed port skew nor the
routed clock slew of this tree has been measured.

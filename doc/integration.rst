=========================================================
cannock-lce line compression engine: integration notes
=========================================================

1 Block
=======

``lce`` is one hardened, flat block in ASAP7, placed once for each of the 64
L2 slices of the GPU. It abuts its slice on the west edge and faces the memory
fabric on the east edge. The die is 165.78 um wide and 248.67 um tall, sized
from the first synthesis at 48% utilization, and its outline is fixed from the
synthesis at RTL freeze. Signals are routed on M1 to M7, and M8
and M9 carry power alone. The ports and registers are given in the interface
specification, and the behaviour in the specification.

2 Clocks
========

The block takes the three clocks below. ``clk`` and ``ctl_clk`` must come from
one clock generator with aligned rising edges, because every path between
them is timed as synchronous and none of them has a synchronizer.

===========  ========  ==================================================
clock        period    relation
===========  ========  ==================================================
``clk``      943 ps    core clock
``ctl_clk``  1,886 ps  ``clk`` divided by 2, rising edges aligned with it
``tck``      20 ns     asynchronous to both
===========  ========  ==================================================

Each clock's insertion delay from its pin is given in the Liberty abstract.
The chip must balance ``clk`` and ``ctl_clk`` at the block's pins so that
their rising edges arrive together within the skew that the abstract's timing
assumes. The AXI4-Lite master must be clocked by ``ctl_clk`` itself, or by a
phase of it, and never by ``clk``. In the ``shift`` mode both ``clk`` and
``ctl_clk`` run at 10 ns.

3 Resets
========

Each clock has its own active-low reset. ``rst_n`` and ``ctl_rst_n`` may be
asserted and released asynchronously at the pins, because each passes a
two-flop synchronizer inside. ``trst_n`` clears the TAP at once, with or
without ``tck``. The chip must reset the partners of each port with the same
signal, as below.

=============  ============  ====================================================================
reset          clock domain  must also reset
=============  ============  ====================================================================
``rst_n``      ``clk``       the slice's side of the west links and the fabric's side of the east
                             links
``ctl_rst_n``  ``ctl_clk``   the AXI4-Lite master
``trst_n``     ``tck``       nothing, it comes from the chip's test network
=============  ============  ====================================================================

A core reset drops every transfer in flight and loses data that is not yet
in memory. Software that must keep data sets CTRL.DRAIN and waits for
STATUS.IDLE first. After the core reset is released the tags are swept for
128 cycles, and the west ports open about 131 cycles after the synchronized
release. In test mode (``test_mode`` high) the synchronizers are
bypassed, and the tester drives ``rst_n`` and ``ctl_rst_n`` directly.

4 Pins and port budgets
=======================

The pins by edge are below. West and east pins are on M4 and M6, north and
south pins on M5. West and east data pins run from south to north by word
lane between 3.16 um and 197.04 um, and their control, address and id pins
stand above them up to 245.51 um, at the north end of the edge.

=====  =====================================================  ====
edge   ports                                                  pins
=====  =====================================================  ====
west   ``w_st_``, ``w_rd_``, ``w_rr_``                        630
east   ``e_req_``, ``e_wd_``, ``e_rr_``                       857
north  ``s_axil_``, ``tap_``, clocks and resets               108
south  ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  34
=====  =====================================================  ====

Every west and east port is registered at the boundary. The chip owns the
external part of each port path below, and the block has signed off the rest
of the period. The block's timing assumes that every input is driven by a
``BUFx2_ASAP7_75t_R`` and that every output drives 3 fF.

===========  ===========  =================  ========================================
ports        clock        chip's budget      note
===========  ===========  =================  ========================================
``w_``       ``clk``      380 ps in and out  the slice abuts
``e_``       ``clk``      470 ps in and out  the fabric is farther
``s_axil_``  ``ctl_clk``  850 ps in and out
``tap_``     ``tck``      9 ns in and out    ``tap_tdo`` launched on the falling edge
===========  ===========  =================  ========================================

The link partners must keep the port rules of the interface specification,
section 2.4. Above all, ``e_req_ready`` and ``e_wd_ready`` must never wait on
``e_rr_ready``, and ``w_rr_ready`` must never wait on ``w_st_ready`` or
``w_rd_ready``, because the engine deadlocks otherwise.

5 Power and IR drop
===================

The block's power at its workload is about 48 mW at the typical corner, of
which the eleven macros draw 30 mW. This is an estimate that rests on
typical-only SRAM figures, and the sign-off power run replaces it. The
workload is also the block's peak power.

The IR drop limit is 3% per rail at 1.25 times peak power, which is 2.4% at
the workload's power, or 16.8 mV of 0.7 V. The block's M9 straps are its
supply pins and are fed directly by the chip's bumps, 50 um apart on each
rail, each bump over its own pad footprint. The block therefore takes the
whole on-die share of the limit. A chip grid added between the bumps and the
block's M9 would add its own drop, and the limit would then have to be shared
out between the two levels.

6 Test access
=============

The block's test access is below.

==============  =====================================================================
access          content
==============  =====================================================================
scan            16 chains between ``scan_in`` and ``scan_out`` on the south edge,
                balanced within 8 flops, shifted at 100 MHz with ``scan_en`` high and
                ``test_mode`` high
lockup latches  a ``DLLx1`` latch wherever a chain passes between ``clk`` and
                ``ctl_clk``
TAP             IEEE 1149.1 on ``tck``, reached by the chip's test network, 4-bit
                instruction register, no boundary-scan register
memory BIST     March C- on all 11 macros at ``clk`` speed, started and read through
                the MBIST_CTRL and MBIST_STATUS instructions
==============  =====================================================================

The TAP instruction map and the data register layouts are given in the
interface specification, section 9. A BIST run takes the macros from the
functional logic only after the engine has drained, so it can be started
while traffic runs. A run lasts 1,289 ``clk`` cycles (about 1.22 us) whatever
the selection, plus the drain before it and the 128-cycle sweep after it. The ``tck`` domain is left off the scan chains and is tested through
its own instructions.

7 Hand-off views
================

The views below are built from the block's own checkout.

===================  ===================================================================
view                 content
===================  ===================================================================
GDS                  the routed layout
LEF abstract         outline, pins by edge and layer, M9 supply pins, blockages up to M7
Liberty abstract     port timing and clock insertion delays at the slow and fast corners
netlist              the final Verilog netlist with scan chains and lockup latches
SPEF                 parasitics extracted from the final layout
SDC                  one constraint set for each mode: ``func``, ``shift``, ``capture``,
                     ``bist``
scan chain order     the flops of each chain from ``scan_in`` to ``scan_out``, with the
                     lockup latches
TAP instruction map  the interface specification, section 9
===================  ===================================================================

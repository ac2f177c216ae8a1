Run 05: RTL of the first timing round, chains reordered after the tree
=======================================================================

Run 05 took the RTL of commit 958cdc2 (holding registers on the east ports,
fill write a cycle ahead, a third merge register) through placement, the
clock tree with the scan reorder, and global routing. It showed that the
RTL changes of run 03's record worked, and it found a fault in the hook
that puts the SRAM clock pins on the tree. It was stopped in the hold repair
after global routing, so its database was not routed.

1 Placement
-----------

Synthesis gave 111,519 cells, 9,359 more than run 03, mostly the third merge
register and the east holding registers. The die grew to 170.64 by
255.96 um at the same 48% starting utilization. With ideal clocks the worst
slack after detailed placement went from -172.7 ps (run 03) to -123.0 ps, and
the total from -216 ns to -81 ns. The new worst groups are below.

=======  =========  ==========================================================
slack    endpoints  start and end
=======  =========  ==========================================================
-123.0   132        ``u_meta.decide_region`` to the parked reads' addresses
-109.7   96         ``u_meta.decide_region`` to the zero-line return queue
-89.4    132        ``u_meta.decide_region`` to the east request queue
-86.8    93         ``u_meta.u_order.comp_select_store`` to ``u_comp.c1_lane``
-67.2    16         ``u_merge.u_table.state`` to ``u_merge.u_table.code_valid``
-62.0    4          ``u_meta.op_sweep`` to ``u_meta.u_sub.fill_hit``
=======  =========  ==========================================================

The M2 region register fed region compares in five units. Commit e45efe1
makes the compares in M1 and registers their results, and copies the
compressor's select per beat.

2 Clock tree and the scan reorder
---------------------------------

The scan reorder moved 16,986 scan inputs. Hold repair after the tree then
found 10,031 endpoints and inserted 10,873 hold buffers, against 21,206 and
21,590 in run 03. Setup repair brought the worst slack to -53.0 ps with
propagated clocks; hold stopped at -67.9 ps on one endpoint.

The worst hold path at the fast corner showed a leaf buffer of 166 ps::

    22.48  218.00 ^ u_decomp.u_cg_sum.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...
   166.33  435.10 ^ clkbuf_leaf_0_u_decomp.sum_clk/Y (BUFx12f_ASAP7_75t_L)

A register-file macro's clock pin was on that leaf. The hook after the tree
hung each SRAM clock pin on the nearest register leaf whose clock traced back
to the port, and the trace passed through clock gates. All five register
files had landed below clock gates::

    u_mdata0.u_ram/wclk clknet_leaf_28_u_west.u_store.g_slot[2].u_slot_gate.gclk
    u_mdata3.u_ram/wclk clknet_leaf_55_u_comp.c3_clk
    u_mflag.u_ram/wclk  clknet_leaf_28_u_decomp.g_buffer[0].low_clk

Such a macro is clocked only when the gated registers load, so the netlist
differs from the RTL. Commit df50d99 takes only leaves that buffers and
inverters alone lead back to the port. Run 03's database had the same
fault.

3 Global route
--------------

Global routing again had no overflow, with M3 the busiest layer at 50.6%.
Repair after it started at -106.9 ps with global-route parasitics and 2,339
failing endpoints, and reached -81 ps at its cap. Its hold repair then
inserted 2,760 buffers over ten minutes without moving the total below
-549 ps, and the run was stopped there. Its database carries the clock fault
above, so it was not taken further.

4 What was not run
------------------

Detailed routing, the GDS, the final report, sign-off and the own checks
were not run on this database.

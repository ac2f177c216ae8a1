Runs 08 and 09: placed timing within the bound
===============================================

Run 07 placed the RTL of commit d5b88db at -91.3 ps against the placed bound
of -47 ps (5% of the 943 ps period, SS, ideal clocks, after detailed
placement). Its two worst groups were select fan-out, so commit 77f3500
copies the decompressor's base select for every word and the merge output
select for every 32-bit word. Run 08 placed that RTL, and its one remaining
group beyond the bound led to commit 0f573ae, placed as run 09.

1 Placement figures
-------------------

The figures come from ``3_place.odb`` of each run, read in a separate
OpenROAD session with the SS libraries, the macro views of the run,
``constraints/lce_func.sdc`` and placement parasitics.

The table compares the three placements.

======  =======  ==========  ==========  ==========================
run     commit   WNS (ps)    TNS (ns)    instances (taps left out)
======  =======  ==========  ==========  ==========================
07      d5b88db  -91.3       -14.4       110,311
08      77f3500  -76.8       -1.99       110,491
09      0f573ae  **-38.7**   -1.36       110,262
======  =======  ==========  ==========  ==========================

2 Run 08
--------

Both targeted groups fell inside the bound: the base select paths moved
from -91.3 ps to -15.9 ps and the merge output select left the list. One
group of 21 endpoints was left beyond the bound, three of them beyond
-47 ps::

     3  131.90  131.90 ^ u_meta.u_fill.arrived[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     9   33.46  102.38  484.70 ^ place16689/Y (BUFx2_ASAP7_75t_L)
    37   34.65  221.50  706.20 ^ place16687/Y (BUFx2_ASAP7_75t_L)
     1   11.10   54.96  949.91 v _135145_/Y (OA21x2_ASAP7_75t_R)
                        -76.81   slack (VIOLATED)

The pick of the next fill slot drove the sector select of all 64 bits of
the write word through two buffer levels. Commit 0f573ae forms each slot's
candidate word beside the pick, so the pick only chooses between two.

Run 08 went on through the tree (-50.6 ps setup and -75.6 ps hold after
repair, the flow's own two-corner view) and global routing with no
overflow. It was stopped during setup repair after global routing, so that
run 09, with the RTL of the current commit, could take its place in
detailed routing.

3 Run 09
--------

The worst group in run 09 is in the merge table, and no group is beyond
the bound.

The groups with negative slack are listed below.

=======  =========  ==========================================================
slack    endpoints  start and end
=======  =========  ==========================================================
-38.7    46         ``u_merge.u_table.answered_q`` to ``u_merge.u_table.code``
-32.1    8          ``u_merge.u_table.answered_q`` to ``code_valid``
-22.7    47         a copy of ``m1_region`` to ``u_meta.m2_aux_word``
-4.0     5          a copy of ``m1_region`` to ``m2_partner``, ``m2_aux_tag``, ``m2_aux_valid``
=======  =========  ==========================================================

Stage times on 4 threads, beside a detailed route on 7: synthesis 6 min
10 s, floorplan 1 min 46 s, global placement 13 min 48 s, resize 1 min
26 s, detailed placement 1 min 37 s. The floorplan check after placement
passed (utilization 48.2% of 42,123.8 um2, 22,950 scan flops in 16 chains
of 1,434 or 1,435).

.. image:: 08-placed-bound.png

4 Run 09 after placement
------------------------

Run 09 went on through the tree and global routing on 7 threads. After the
tree's repair the flow's own two-corner view read -29.1 ps setup and
-71.9 ps hold. Global routing had no overflow, and its setup repair ended
at -30.7 ps (WNS at ``u_decomp.g_buffer[0].u_cg_low.u_icg/ENA``, a clock
gate enable) after 5 min 21 s. Detailed routing was started twice and
stopped both times, first while run 06 still held 43 GB in its own
detailed routing and then to give run 06's sign-off run the memory, so
run 09 has no GDS.

5 Not checked
-------------

The placed figures vary between placements of nearly equal RTL: groups
within about 60 ps of the bound have moved that much from run to run, so
run 09's margin of 8.3 ps is one placement's figure. The bench was run
on each commit (11 of 12 runs pass, as before); no other check was run on
these placements.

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
synthesized cells (sign-off size check)         111,210               111,210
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

3 Own checks on the final netlist
---------------------------------

``make own-checks CHECKS_FLOW=build/flow/run11`` ran on run 11's
``6_final.v`` and ``6_final.odb`` beside the sign-off runs. Scan shift
passed through all 16 chains in 339 s, the four-state reset simulation in
203 s, and BIST through the TAP, with done and pass for all 11 macros, in
255 s. The layout figures fail on the instance count alone.

=======================  ============================  ============================  ================
figure                   run 10                        run 11                        limit
=======================  ============================  ============================  ================
utilization at start     47.97%                        47.97%                        47 to 49%
instances                128,506                       129,437                       45,000 to 55,000
SLVT share               7.79%                         8.42%                         at most 28%
hold buffer area         5.68% (14,592 buffers)        6.00% (15,471 buffers)        under 8%
chain spread             1 flop                        1 flop                        at most 8
clk port skew            93.3 ps                       92.1 ps                       reported
ctl_clk port skew        7.0 ps                        7.8 ps                        reported
=======================  ============================  ============================  ================

4 Sign-off
----------

The sign-off ran as four ``signoff run --only`` runs side by side, each
with its own ``--out``, so that it would end within the session; together
they ran every check of the configuration once on run 11. ``--record``
went with the layout and the timing runs.

=====  ==============================================================  ==========  ===============
run    checks                                                          time        verdict
=====  ==============================================================  ==========  ===============
A      lock, design, bench, coverage, mutants, gatesim, goals          9 min       PARTIAL
B      size, equiv, rtl, structure, crossings, frozen                  30 min      FAIL
C      placement, macros, grid, routing, antenna, power, ir, drc, lvs  45 min      PARTIAL
D      corners, parasitics, slack, clocks, electrical, sdc,            116 min     FAIL
       constrained, exceptions, rebuilt, levels, faults, record
=====  ==============================================================  ==========  ===============

The results by check:

===============  ==============================================================
result           checks
===============  ==============================================================
pass             lock, design, size, equiv, structure, placement, macros, grid,
                 routing, power, ir, drc, lvs, corners, parasitics, electrical,
                 sdc, constrained, exceptions
failed           rtl (new); crossings and slack only on rows that nothing fails
                 under now
open             bench, coverage, mutants, gatesim, goals, slack, clocks
not applicable   frozen, antenna, rebuilt, levels, faults, record (written, not
                 compared)
===============  ==============================================================

The main figures against run 10:

======================  ===================  ===================
figure                  run 10               run 11
======================  ===================  ===================
setup, SS               -36.1 ps, 120        -18.6 ps, 22
hold, SS                -8.5 ps, 13          passed
hold, TT                -11.1 ps, 17         passed
hold, FF                -22.0 ps, 248        -17.1 ps, 15
clk port skew, SS       59.1 ps, 6 regs      57.1 ps, 42 regs
clk port skew, TT       56.4 ps, 4 regs      54.1 ps, 42 regs
clk port skew, FF       56.4 ps, 4 regs      56.2 ps, 34 regs
clock slew, TT          132.4 ps, 41 pins    71.5 ps, 14 pins
crossings               reset/ctl_rst_n      passed
rtl                     passed               1,713 names unpaired
routing markers         0                    0
wire length             1,054,750 um         1,062,175 um
power                   76.56 mW             76.75 mW
======================  ===================  ===================

The limits are 0 ps of slack, 47.1 ps of port skew and 60 ps of clock
slew at TT. The power figure rests on the typical-only macro views and is
an estimate. The tool's lines::

    FAIL  slack        77 of 92 items passed, 1905 s
        fail setup/func/SS: -0.018608 ns (at least 0), u_merge.u_table.code[6][2]$_DFFE_PP_/QN
             to u_east.e_req_addr[21]$_SDFFE_PN0P_/D; 22 of 47177 endpoints miss, by 0.1689 ns in all
        fail hold/func/FF: -0.01709 ns (at least 0), u_mbist.bist_addr[4]$_SDFF_PN0_/QN
             to u_mdata0.u_ram/waddr_in[4]; 15 of 47151 endpoints miss, by 0.08525 ns in all
        fail pending/hold/func/SS: nothing fails under the pending row lce:slack:hold/func/SS: remove the row
    OPEN  clocks       31 of 44 items passed, 6933 s
        fail port_skew/func/SS/clk: 0.05712 ns (at most 0.04715), u_decomp.pair_delta8[16]$_DFF_P_/CLK
             at 0.4413, mean 0.3841; 42 of 3561 port registers over
        fail slew/func/TT: 71.547 ps (at most 60), u_merge.u_line.g_out[17].out_copy[0]$_DFF_P_/CLK;
             14 of 23074 pins over
    FAIL  crossings    13 of 14 items passed, 211 s
        fail pending/reset/ctl_rst_n: nothing fails under the pending row lce:crossings:reset/ctl_rst_n: remove the row
    FAIL  rtl          3 of 6 items passed, 1779 s
        fail outputs: 28 of 645 outputs differ from the RTL: e_wd_strb[0], e_wd_strb[1], ...
        fail registers: 17126 of 22735 registers' next states differ from the RTL: u_comp.c1_lane[1][0], ...
        fail macros: 363 of 1164 macro inputs differ from the RTL: u_tag1.u_ram/addr_in[0], ...
        note: 906 registers of the RTL have no partner: u_meta.u_fill.slot_word[1][48], ...
        note: 807 registers of the final netlist have no partner: _190906_, _190907_, ...

5 Causes
--------

Hold at SS and TT passes in every mode, and the FF misses fell from 248
endpoints to 15; the five that the report lists run from the BIST address
and pattern registers to ``u_mdata0`` and ``u_mflag`` pins. The SRAM clock
pins' extra hold uncertainty at the tree cleared the data pins of run 10's
misses, but these paths lost it to setup repair after global routing. Setup fell from 120 endpoints to 22 on
the merge table to east request group, the group of runs 09 and 10. The
crossings miss is gone: the reorder fix put the ``ctl_clk`` synchronizer's
first stage at the front of its run. Clock slew at TT fell from
132.4 ps on 41 pins to 71.5 ps on 14 with the leaf split after the tree.
Port skew at SS fell only from 59.1 to 57.1 ps and now misses on 42
registers rather than 6: the split moves part of a leaf onto a new buffer,
which shifts those registers' arrival, and the tree stage does not yet
hold port registers near the mean.

The rtl check is new. Its pairing of registers by name failed: the
synthesized netlist of this machine names ``u_comp.c1_lane``, an unpacked
array of 16 twenty-bit structs, as ``c1_lane[0..1][0..159]`` where the
check's reading of the RTL gives ``c1_lane[0..15][0..19]``, and so for
some other arrays of structs, and 807 of its registers have generated
names. Synthesis ran the same RTL and scripts as in run 10, whose netlist
paired; the Yosys on this machine reports the same version, and the cause
was not found in this session. A small module with an unpacked array of
vectors kept its declared names in this Yosys (read by hand). The
synthesized and final netlists are proved equal (equiv), and both pass
every bench run but the peak (gatesim), so the netlist's function is not
in doubt on those grounds; what is open is its tie to the RTL by this check.

6 Not checked
-------------

The sign-off was not one run of the whole configuration, so no single
report gives the verdict; each of the four reports is in its own folder.
The ECO stage has still not been run to its end on any database: its
routing of the whole block costs as much as the flow's, and this session
had time for one. The hand-off views were written one session a corner
and were not read back. CI was not run on this commit.

7 Register names in synthesis
-----------------------------

The cause of the rtl check's miss was found after the run, in the synth
script's memory passes. read_slang gives every unpacked array a memory.
For an array written one element at a time, as ``u_comp.c1_lane`` is in
its lane loop, ``memory_share`` merges the constant-address ports into
wide ones and ``opt_mem_widen`` then widens the memory itself, so that
``memory_map`` names the flops after the wide words. The check maps the
memories of its own reading without sharing them, and keeps the declared
words. Run again by hand on run 11's ``1_1_yosys_canonicalize.rtlil``,
the flow's coarse script logs::

    Widening base width of memory u_comp.c1_lane in module lce by factor 8.
    Widening base width of memory u_comp.g_reduce_half.first_low in module lce by factor 8.
    Widening base width of memory u_comp.c2_low_inverted in module lce by factor 32.
    Widening base width of memory u_merge.u_table.beats_full in module lce by factor 8.
    Widening base width of memory u_merge.u_table.state in module lce by factor 16.
    Widening base width of memory u_meta.u_order.addr in module lce by factor 8.

and five arrays more by a factor of 2 (``u_meta.u_fill`` young_way,
young_set and slot_word, ``u_west.u_read`` entry_id and entry_addr).
Whether a memory is widened depends on every one of its ports being wide
once the flattened design is optimized, so it follows the logic around
the array and the Yosys build rather than the declaration.

On this machine the result does not vary. A clean synthesis at
``FLOW_THREADS=2`` gave the netlist of run 11 line for line (paths aside,
111,221 cells), and the coarse script with ``YOSYS_MAX_THREADS=1`` merged
the same ports and widened the same eleven memories. Run 10's synthesis
logs and netlist are not on this machine, so why its synthesis kept the
declared words was not traced.

Commit 7b0925b maps the memories to flops in the flow's canonicalize
step (``SYNTH_CANONICALIZE_TCL``, ``flow/synth_canonicalize.tcl``:
``memory_collect`` and ``memory_map``), before the synth script's memory
passes, as the check's own reading does. The RTL is unchanged. Two
synthesis runs from empty build folders (``make synth FLOW_THREADS=2``,
12 min each, side by side) gave the same netlist, paths aside.

The table below compares the register names of the synthesized netlist.

==================================  ======================  ======================
register array                      run 11                  after 7b0925b
==================================  ======================  ======================
u_comp.c1_lane                      [0..1][0..159]          [0..15][0..19]
u_comp.g_reduce_half.first_low      [0..1][0..127]          [1..15][0..15]
u_comp.c2_low_inverted              [0][16..511]            [1..31][0..15]
u_merge.u_table.beats_full          [0..1][0..31]           [0..15][0..3]
u_merge.u_table.state               [0][0..31]              [0..15][0..1]
u_meta.u_order.addr                 [0..1][0..263]          [0..15][0..32]
u_meta.u_fill.slot_word             [0][0..127]             [0..1][0..63]
u_west.u_read.entry_addr            [0..1][0..65]           [0..3][0..32]
registers                           23,064                  23,051
registers with generated names      13                      0
cells                               111,221                 111,337
area                                18,403.6 um2            18,381.6 um2
==================================  ======================  ======================

The rtl check was then run on the first of the two, with the synthesized
database standing in for the final one (``signoff run signoff/lce.toml
-D flow=FOLDER --only rtl``, where FOLDER links ``6_final.odb`` to
``1_synth.odb``; 24 min). Outputs, macro inputs, clocks and resets now
pass; registers still fail on a second cause::

    pass outputs: 645 of 645 outputs proved equal to the RTL
    fail registers: 3074 of 23342 registers' next states differ from the RTL: u_merge.u_line.g_register[0].g_beat[0].beat_q[0], ...
    pass macros: 1164 of 1164 macro inputs proved equal to the RTL
    note: 2 registers of the final netlist have no partner: u_merge.u_line.read_beat[2], u_merge.u_line.read_beat[3]

The synth script's fsm pass recodes ``u_merge.u_line.read_beat`` from two
bits to four one-hot flops (``00 -> ---1``), as it does ``u_tap.state``,
which the check pairs. The 3,072 ``beat_q`` bits that ``read_beat``
selects make up the rest of the miss (1,536 unmatched, 1,538 differ), and
14 registers of ``u_meta`` are left undecided. Run 11's netlist has the same
four ``read_beat`` flops. Synthesis with the fsm pass left out (``-nofsm``
in ``SYNTH_ARGS``) was not run, nor the check on a routed database of
commit 7b0925b.

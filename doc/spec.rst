=====================================================
cannock-lce line compression engine: specification
=====================================================

1 Design
========

The line compression engine (``lce``) sits between one L2 slice on its west
edge and the memory fabric on its east edge. Stores of 128-byte lines are
compressed on their way east, and read returns are decompressed on their way
west. A compressed line keeps its own 128-byte home slot in memory and
occupies only the first 0 to 4 sectors of 32 bytes of that slot, so the engine
saves bandwidth and not capacity. The block is hardened flat, as one level
named ``lce``, in ASAP7 at a core clock of 943 ps, and is instantiated 64 times
on the GPU.

A line is 1,024 bits: 32 words of 32 bits, 4 beats of 256 bits, or 4 sectors
of 32 bytes. Addresses at the west ports are 33-bit line addresses (byte
address bits 39 to 7). Addresses at the east port are 35-bit sector addresses
(byte address bits 39 to 5).

Every line is evaluated for the encodings below, and the enabled encoding with
the fewest sectors is sent. The byte layout of each encoding in memory is
given in the interface specification, section 4.

==============  =======================================  =======  ====
encoding        content                                  sectors  code
==============  =======================================  =======  ====
zero            all words zero, nothing written          0        1
repeated value  one 32-bit value                         1        2
base-delta 8    word 0 as base, 31 signed 8-bit deltas   2        3
base-delta 16   word 0 as base, 31 signed 16-bit deltas  3        4
uncompressed    the line as stored                       4        0
==============  =======================================  =======  ====

Each line has a 4-bit state code. Code 0 means uncompressed, so a cleared
metadata area in memory reads as uncompressed lines. Codes 5 to 15 are
reserved and are read as uncompressed. Four enable bits in the control
registers (CTRL.ENC_ENABLE) let software force lines to a less compressed
form. Uncompressed is always allowed.

2 Units and pipeline
====================

The block is made of the units below, one or more modules each, one module per
file. The last column is the first estimate of each unit's cells, made before
any synthesis.

====================  ======================================================  ====================================  ======
unit                  function                                                main storage                          first
====================  ======================================================  ====================================  ======
``lce_west_if``       west port registers, store beat gather, read request    4-slot assembly buffer (1,152 bits),  5,000
                      queue, zero answers, read return staging                4-entry read queue, 3 x 1,024-bit
                                                                              return staging slots
``lce_compressor``    ``LANES`` word lanes, subtract from base, range and     delta and sector registers            17,000
                      equality checks, encoding choice, pack mux
``lce_decompressor``  two line buffers, base plus delta adders, unpack mux    2 x 1,024-bit line buffers            11,000
``lce_merge``         merge buffer control, address match, byte merge         5 two-port macros, 3 merge registers  5,000
``lce_meta``          dispatch and order table, metadata cache pipeline,      6 single-port macros, 4-entry state   5,000
                      state update buffer, fills, prefetch, sweep, flush      update buffer, dirty and LRU flops
``lce_ort``           outstanding read table, 32 entries                      flip-flops                            2,500
``lce_east_if``       east request arbiter, line write buffer, steering       port registers                        3,000
``lce_csr``           AXI4-Lite slave and registers, event counters           flip-flops                            2,000
``lce_tap``           IEEE 1149.1 TAP on ``tck``                              flip-flops                            400
``lce_mbist``         March C- engine on ``clk``                              flip-flops                            1,000
====================  ======================================================  ====================================  ======

The first estimate totalled about 54,000 placed instances with scan, clock
tree, repair buffers and the BIST muxes in the macro wrappers. ``LANES`` (16
or 32) sets the compressor's word lanes. At 32 lanes a line is evaluated in
one cycle per stage and a line can enter every cycle. At 16 lanes the lanes
take a line in two halves, so a line can enter every second cycle and the
compressor's latency grows by one cycle. The west port delivers a line every
4 cycles at most, so throughput is the same at either setting. The first
synthesis at 32 lanes gave about 105,000 cells, and 16 lanes, the smallest
setting, is used. Trial synthesis at 16 lanes then gave 111,210 cells, most of
them in line-wide registers, so the planned size is corrected to about
130,000 placed instances. Nothing is added to reach a size and no function is
cut.

The synthesis of commit 020f076 (run 15), with the widened east channels, is
broken down by unit below. Sequential cells are flops, clock gates and
latches. Combinational cells are given to the unit of the first register or
macro whose input cone reaches them (scripts/unit_breakdown.py).

========================  ==========  =============  =======
unit                      sequential  combinational  cells
========================  ==========  =============  =======
``lce_meta``              3,604       22,118         25,722
``lce_merge``             4,185       16,676         20,861
``lce_compressor``        4,329       14,726         19,055
``lce_west_if``           5,776       12,646         18,422
``lce_east_if``           3,815       12,654         16,469
``lce_decompressor``      3,462       12,478         15,940
``lce_csr``               459         2,491          2,950
``lce_ort``               416         1,466          1,882
``lce_mbist``             101         1,723          1,824
``lce_tap``               102         328            430
macro wrappers            0           578            578
reset synchronizers       4           2              6
other                     0           19             19
total                     26,253      97,798         124,051
========================  ==========  =============  =======

From synthesis to the final database run 11 grew by 16% (111,210 cells to
129,437 placed instances), in scan lockup latches, the clock tree, hold
buffers and repair buffers. At that growth the synthesis above would place
about 144,000 instances, over the planned size by 11%. The excess is the
revised east channels (wider port, holding and line registers), the three
line slots of the west return staging and the decompressor's copies of its
selects, each added for a throughput or timing miss that the bench or a
placement showed.

2.1 Store path
--------------

The store channel delivers 4 beats with a 32-bit byte mask each. The beats
pass the west input register and a skid entry into a 4-slot assembly buffer of
256 data and 32 mask bits a slot. A slot is reused as soon as its beat has
left, so the next store streams in behind a line that is still draining. A
store is full when all 128 mask bits are set. A full store goes straight to
the compressor. A partial store is written into the merge buffer, its old line
is fetched from memory, decompressed and merged byte by byte, and the merged
line is sent back through the compressor (2.7).

Latencies are counted port to port, registered ports included. Cycle 0 is the
cycle in which the last beat is handshaken on ``w_st``, and the count ends in
the cycle in which the first beat is valid on ``e_wd``. The full-store budget
with no contention is below.

=====  =================================================================
cycle  register loaded at the end of the cycle
=====  =================================================================
0      west input register
1      assembly buffer complete, full-line decision
2      dispatch, compressor C1: per-lane subtract from base, zero flags
3      compressor C2: equality and range checks reduced, encoding chosen
4      compressor C3: pack mux into the sector register
5      east line buffer, east request and first data beat registers
6      (``e_req_valid`` and the first ``e_wd_valid`` are high)
=====  =================================================================

The latency is the number of the cycle in which the first beat is valid, 6
here. The limit is 7, so 1 cycle remains at 32 lanes. At 16 lanes the
compressor takes one more cycle and no margin remains. Timing repair inside
this path must never add a register.

A full store never waits for its metadata lookup, because its new code goes
into the state update buffer (2.5). On a miss the fill of its region, behind
the victim's write-back when the victim is dirty, goes to ``e_req`` ahead of
the line write (2.8), so the first beat comes up to 3 cycles later. At 16
lanes with the link partners always ready it is valid in cycle 9, or 10 with
a dirty victim. The prefetch of region + 1 follows the line write. The limit
of 7 applies to a store that hits.

2.2 Read path
-------------

A read looks up the metadata. A line with code 1 (zero) is answered from the
west side with no east traffic, through a 16-entry queue of slice ids.
Otherwise a read of the line's sector count is issued east. The fabric returns
each request as one beat with the request's id, and may complete requests of
different ids out of order. ``e_rr`` is 1,024 bits wide, a whole
line a beat, because read returns and the old lines fetched for partial stores
share it, and at the peak mix with uncompressed lines they need 2 lines every
4 cycles. Returns are decompressed and leave west as 4 beats with the
slice's own read id, so west returns can also be out of order. The west
return staging takes a decompressed line ahead of a zero answer.

Every east read, old-line fetch and metadata fill takes an entry of the
outstanding read table (ORT), whose number is the east id. The lowest free id
is allocated when the east arbiter grants the request, and it is released
when the decompressor hands the line on. A request is granted when the
arbiter loads it into the east request register, from which it is presented
on ``e_req`` until the fabric accepts it, or into a holding register of one
request behind it while the east request register waits for the fabric. The
arbiter grants only while the holding register is empty, which keeps
``e_req_ready`` at these two registers. Requests leave in the order they were
granted, and a granted request reaches the fabric ahead of every request
granted after it. A write whose request waits in the holding register also
holds back its first data beat, because no data beat is presented ahead of
its request. The write data port has two beat registers, filled and drained
in turn, and ``e_wd`` shows the one that drains, so ``e_wd_ready`` ends at
the drain pointer and the valid flags.

The decompressor has two line buffers, each loaded whole from one ``e_rr``
beat. The buffer open to the port is clocked in every cycle in which
``e_rr_ready`` is high. The buffer control computes its next state twice,
as if a line arrives and as if none does, and a registered copy of the
handshake picks one of the two in the next cycle, so the buffers behave as
if they were loaded on the handshake. The handshake itself picks only the
next ``e_rr_ready``, the buffers' clock gate enables and the buffer select
copies, at their flops, so that these come straight from registers. The
line's kind (read return, old line or metadata fill) is read from the ORT
in two steps. The two low bits of ``e_rr_id`` pick one entry of each group
of four into the buffer as the line arrives, and the id held in the buffer
picks the group. The ORT is read in cycle 1 for the line's
code and destination, with the id registered for both outcomes of the
handshake like the control state. Every lane adds both the 8-bit and the
16-bit delta to the base, and the code picks one of the sums at the end of
the cycle, so the ORT lookup is not in front of the adders. Each adder is split
at the byte, so no carry runs through more than 8 bits. An 8-bit delta
moves the upper byte of the base by at most one, so the line's upper base
byte plus and minus one is formed once for all lanes, and the upper byte
of a 16-bit delta is added for both carries in.  Every word has its own
registered copies of the buffer select for its raw word, its base and its
deltas. Uncompressed lines and metadata fills are copied into the same line
register in that cycle, so a line buffer is free as soon as its line has
left it, and the decompressor can take a line every cycle. The finished
line is handed to the west return staging or to a merge register in one
cycle, and those consumers set the rate. A buffer is decoded only when its
consumer can take the line in the next cycle, the older buffer first. A
read return that waits for the west port therefore stays in its buffer,
and an old line for the merge buffer or a metadata fill in the other buffer
passes it, so read returns queued behind ``w_rr`` hold up old-line fetches
only when both buffers hold reads. A read passes an older read held for
the west port only in the cycle in which it is loaded. Without this limit a
stream of returns through one buffer kept a read in the other for about 100
cycles (bench run ``joins`` with seed 31, where the fabric model found the
read's id unused). Holding a read also against a line in its load cycle left
the mean peak figures over seeds 1 to 20 at 4.119 and 4.084 cycles a line
against 4.077 and 4.065, because an old line behind a held read then waits
a cycle. A read return waiting in a buffer goes ahead of zero answers into
the west staging. The west staging has three line slots, used in turn. One
sends its four beats while the others hold the next lines, so read returns
that arrive close together wait there rather than in the decompressor's
line buffers. The draining slot and beat are picked by one-hot copies of
the staging pointers, one set for every 32 bits of the beat. The west output has a skid entry behind its register, so
the decompressor never waits on ``w_rr_ready`` while a slot is free.

The read return budget is below. Cycle 0 is the cycle in which the last
compressed beat is handshaken on ``e_rr``, and the count ends in the cycle in
which the first beat is valid on ``w_rr``.

=====  =======================================================================
cycle  register loaded at the end of the cycle
=====  =======================================================================
0      line buffer, which is the east input register
1      ORT read of code and destination, lane adders for both delta widths,
       repeated value broadcast, into the decompressor's line register
2      upper halves picked by code, line handed to the west return staging
       and, with the staging empty, its first beat to the west output register
3      (``w_rr_valid`` is high with the first beat)
=====  =======================================================================

The latency is 3, counted as for the store. The limit is 5, so 2 cycles
remain. Timing repair inside this path must never add a register.

2.3 Dispatch and order
----------------------

Requests enter the engine through one dispatch point, which takes one request
a cycle from two candidates: the complete store in the assembly buffer and the
read at the head of the 4-entry read queue. A store is ordered at its last
beat and a read at its request handshake, and a store and a read in the same
cycle are ordered store first. A store may dispatch unless an older read of
its line is still in the read queue. A younger read waits while the store is
still arriving and, if their lines match, until the store has dispatched.
Otherwise it may go first. When both are ready the store is the candidate, and
a store candidate that has been held for two cycles gives the read one cycle,
so a short stall of the store costs the reads no more than the stall itself.

A read that has stood at the head of the queue for two cycles without
dispatching moves to the back of the queue, so that a read held behind a
store or a merge entry does not stop the reads behind it. A read that the
gathered store waits for changes places with the next read instead, so that
it is back at the head after one other read and the store is not held for a
whole turn of the queue, unless the store waits for that next read too: then
it moves to the back. Each such move leaves one read fewer that the store
waits for ahead of the first read that it does not wait for, so every read of
another line reaches the head however many reads of the store's line stand
before it. Reads are not ordered among themselves. Each queue entry keeps its
own order flag against the store in the assembly buffer, and the store still
waits for every older read of its line, wherever that read stands in the
queue.

A request whose line matches an earlier request in flight, where either one is
a store, is held at dispatch until the earlier one has issued its east request
and written its new state. The engine checks this against a 16-entry order
table, which holds full stores and reads from dispatch until their east
request is granted (reads answered as zero lines until the answer) and merged
lines from their hand-off to the compressor until their write request is
granted, and against the merge buffer. The holds are below.

=============  ======================================================================================
request        held by
=============  ======================================================================================
read           an order-table store of its line, or any merge entry of its line
full store     any order-table entry of its line, or a merge entry of its line that takes no more joins
partial store  any order-table entry of its line, or a merge entry of its line that takes no more joins
=============  ======================================================================================

A store joins a merge entry of its line without a hold while the entry takes
joins, which is from its allocation until its merged line is complete (2.7),
but only while no later request of that line waits. A full store joins with every byte
valid, so its beats are written into the merge buffer like those of a partial
store and the merge takes all of its bytes. The entry needs no fetch if it had
not requested one, and otherwise the old line is fetched and fully
overwritten. A full store behind a partial store of its line therefore never
waits for the fabric round trip, and the store port keeps its rate. Stores
dispatch in the order they were accepted, so a store held behind an entry
that takes no more joins keeps later stores behind it, and a read held behind
an entry does the same for later stores of its line. A held read moves to the
back of the read queue (above), so reads of other lines pass it. A read never
holds another read. This keeps a read to exactly the stores ordered before it, and
keeps a later partial store from reaching memory ahead of an earlier full
store.

A store's hold is released one cycle after its write request is granted, when
its code is committed to the state update buffer, and for a zero line one
cycle after the line leaves the compressor. A read's hold is released when its
east request is granted or its zero answer is queued.

The rule covers both orders. A store followed by a partial store or a read of
the same line would otherwise take the old code from its lookup, and a read
followed by a full store would otherwise let the write reach memory ahead of
the read's east request.

2.4 Throughput
--------------

Each direction sustains one line every 4 cycles, which is the rate of a
4-beat west port. Full rate is held for a fabric round trip (request accepted
on ``e_req`` to first beat on ``e_rr``) of up to 48 cycles. The loads on the
shared resources for one store line and one read line every 4 cycles are
below, with every store partial, first for the workload run of section 8.3
and then for its incompressible run.

===========================  ========  ======================  ============================
resource                     capacity  workload, per 4 cycles  incompressible, per 4 cycles
===========================  ========  ======================  ============================
``w_st`` beats               4         4                       4
``w_rr`` beats               4         4                       4
merge macro read port beats  4         3.17                    3.17
``e_req`` requests           4         2.7                     3.2
``e_wd`` beats               4         1.2                     2.06
``e_rr`` beats               4         1.9                     2.13
decompressor lines           4         1.9                     2.13
compressor lines (16 lanes)  2         1                       1
===========================  ========  ======================  ============================

The workload column comes from the run of section 8.3. Its lines average
1.85 sectors, a line written or read that is not zero takes 1.1 ``e_wd``
beats and one ``e_rr`` beat on average, and a zero line (code 1) needs no
east traffic. The old line under a partial store is random under the store's
mask, so it is almost never zero, and nearly every store fetches it with one
``e_rr`` beat. Metadata adds at most one fill (one beat on ``e_rr``) per
stream every 64 cycles, because a stream enters a new 2 KB region every 16
lines, and at most one write-back (one beat on ``e_wd``) for the store stream.

A merged line reads only the beats that hold written bytes through the merge
macros' read port, data and flags together (2.7). Over the six mask forms of
section 8.3 that is 3.17 beats a line on average, so that port is busy about
3.2 cycles in 4. Merges are issued back to back whenever an old line is
waiting (2.7). ``e_wd`` and ``e_rr`` are about half used with incompressible
lines, and the other half lets the east side catch up after a stall of the
fabric.

The tables that hold a request across the fabric round trip are sized below.
Each life is counted from the pipeline stages of this section without
contention, at the stated round trip of 48 cycles.

================================================  ====  ===========  ===========
step                                              ORT   read window  merge entry
================================================  ====  ===========  ===========
dispatch to request queued                        none  3            1
east read queue to request accepted on ``e_req``  none  2            2
fabric round trip to the first return beat        48    48           48
adders and unpack, line handed on                 2     2            2
id free, or west output register                  1     1            none
four west beats                                   none  4            none
merge in place, one beat a cycle                  none  none         4
life                                              51    60           57
================================================  ====  ===========  ===========

The resulting coverage is below.

===========  =======  ===========================================  ============  ==============
table        entries  use at full rate                             in use at 48  covers a round
                                                                                 trip up to
===========  =======  ===========================================  ============  ==============
ORT          32       reads and fetches, 2 lines every 4 cycles,   25.5 + 2      57 cycles
                      and 2 fills
read window  16       reads from dispatch to their last west beat  15            52 cycles
merge entry  16       partial stores, 1 line every 4 cycles        14.25         55 cycles
===========  =======  ===========================================  ============  ==============

A table that takes one request every 4 cycles keeps full rate while a life
fits in 4 cycles per entry, and a longer round trip lengthens every life by
the same number of cycles. The read window's 16 entries allow a life of
4 x 16 = 64 cycles against 60 at the stated round trip, so full rate holds up
to a round trip of 48 + 64 - 60 = 52 cycles. The ORT (two lines every 4
cycles, with 2 entries held by fills) and the merge buffer are derived in the
same way, and the read window sets the bound at 52 cycles. A merge entry's
life ends when its merged line is handed to the compressor (2.7).

The read window limits the reads in flight, because a backlog of read returns
queued in the fabric would otherwise delay old-line fetches on ``e_rr`` and
use up the merge buffer. The merge buffer covers the stated round trip with
every store partial, which is the workload's mix.

The read window is sized for the longest stated round trip. At a shorter
round trip the same 16 reads return early and queue for ``w_rr``, which
drains exactly one line every 4 cycles. The fabric returns lines in the order
they fall due, so read returns left waiting in the fabric delay every
old-line fetch that falls due after them, and the merge entries of those
fetches are held for as long. Read grants east are therefore paced to the
west port. The east arbiter grants no read while 4 or more read lines wait
for ``w_rr`` in the engine (the three west staging slots and the
decompressor's line buffers) and at least 9 reads are in the fabric. Those 9
reads keep the west port busy while the grants pause. At the longest round
trip about 12 reads are in the fabric and few returns queue, so the pause
seldom acts there. No bench run holds the fabric at a fixed 48-cycle round
trip at full rate, so this is derived and not measured. The backlog of
returned reads waits in the west staging, where it holds neither ``e_rr``
nor a fetch. The two figures of the
rule are counted from registered state and act one cycle late.

The bench's throughput runs (testbench of commit fefe2f1) gave the figures
below with the RTL of commit e58b055, before the staging slots, the pacing
and the merge rules of 2.7 on the compressor input and on loaded entries,
with them (commit cce4d55), and with merge entries freed at hand-off (2.7).
The stall columns are the bench's stall account: ``w_st`` cycles lost while
16 lines with a partial store were not yet written east, and ``w_rr`` cycles
without a beat while a read is outstanding.

==============  =====================  =====================  ===============  =============
run             store, cycles          return, cycles         merge stalls     ``w_rr`` idle
                a line                 a line
==============  =====================  =====================  ===============  =============
``workload``    4.041 / 4.025 / 4.019  4.001 / 4.000 / 4.004  73 / 46 / 36     1 / 0 / 8
``peak``        4.694 / 4.159 / 4.090  4.236 / 4.057 / 4.033  605 / 135 / 79   227 / 55 / 32
``mixed``       4.033 / 4.000 / 4.000  4.000 / 4.000 / 4.000  31 / 0 / 0       0 / 0 / 0
``joins``       4.467 / 4.230 / 4.205  4.011 / 4.000 / 4.017  222 / 103 / 127  8 / 0 / 12
==============  =====================  =====================  ===============  =============

Every figure above 4.0 misses the specification's throughput. In the peak
run the remaining merge stalls come from old-line fetches that still wait
behind read returns bunched by the fabric's latency spread, and the idle
``w_rr`` cycles mostly from restarts after the pacing has let the backlog
run out. In the joins run a store also waits behind an earlier store of its
line in the order table, or behind a merge entry whose merged line is
complete. The pacing figures were set from these runs. Two slots with a
backlog of 3 and 7 reads in the fabric left the peak at 4.141 and 4.216
cycles a line, and three slots with 7 reads in the fabric left the mixed
run's returns at 4.010.

Freeing merge entries at hand-off took about 5 cycles off an entry's life
and cut the peak run's merge stalls from 135 to 79. In the same runs the
returns of the workload and joins runs moved from 4.000 to 4.004 and 4.017.
One seed moves by a few hundredths from any change of timing, so the same
bench was also run with seeds 1 to 20, which gave the mean figures below
(store and return, cycles a line) before and after the rule.

==============  ===============  ===============
run             before           after
==============  ===============  ===============
``workload``    4.063 / 4.001    4.031 / 4.001
``peak``        4.156 / 4.053    4.077 / 4.065
``mixed``       4.000 / 4.002    4.000 / 4.003
``joins``       4.302 / 4.004    4.288 / 4.008
==============  ===============  ===============

The store figures improve on every run. The peak run's returns lose about
0.012 cycles a line, most likely because old lines are now fetched at a
higher rate and share ``e_rr`` with the read returns.

Every figure above was drawn by a bench whose stimulus followed the order
in which the simulator ran the processes that one clock edge wakes, which
the language leaves open. That order changed with the netlist compiled, so
the final netlist of run 23 drew other stimulus from the same seed and gave
other figures (peak 4.033 / 4.057), although the sign-off command proves it
equal to the synthesized netlist. Four causes were found and removed:

* all processes drew from one random stream; each now draws from its own
  (the test sequence, the slice model, the fabric model, the register port
  model, the background traffic and the status poller);
* the test sequence queued reads and changed the slice and fabric models'
  settings at the same edge at which the models read them; an entry or a
  setting now takes effect at the first edge after it changes (entries carry
  the time at which they were queued, settings are sampled at the falling
  edge), and the reads of the throughput runs and the background traffic
  are chosen away from the edge;
* two draws in one expression or in one call's arguments, whose order is
  not defined, are now one to a statement;
* Verilator evaluates both branches of a wide conditional, including one
  that an if and else assigning one variable become, and short-circuits
  some conditions only in some builds (the public Verilator issues 3395,
  4982 and 7155 describe this), so a draw never stands in a conditional's
  branch or behind another operand of ``&&``, and a drawn wide value is
  only assigned by an if without an else.

scripts/bench_order_check.sh builds the bench twice, plain and with line
coverage (which orders the processes otherwise), and compares every port
that the bench drives or reads in every cycle of each of the twelve bench
runs; CI runs it. It failed on the bench with only the first cause
removed (the register, reset, BIST and stress runs differed) and passes
now. The signoff command's gate-level runs then give exactly the RTL's
figures on the synthesized and the final netlist.

The figures of the frozen RTL with this bench, seed 1 from the sign-off
command's bench check and seeds 1 to 20 from scripts/seed_sweep.sh (store
and return, cycles a line):

==============  ===============  ===============  ==========================
run             seed 1           seeds 1 to 20    runs that pass, of 20
==============  ===============  ===============  ==========================
``workload``    4.030 / 4.000    4.029 / 4.001    held by the goals, not the
                                                  bench run
``peak``        4.035 / 4.053    4.078 / 4.054    0
``mixed``       4.000 / 4.003    4.000 / 4.003    10
``joins``       4.199 / 4.045    4.261 / 4.017    0
==============  ===============  ===============  ==========================

The means move by about as much as one seed does. The mixed run, which
passed at seed 1 with the earlier stimulus, misses the return limit by 3
cycles in 4,096 and is listed with the others.

2.5 Metadata cache
------------------

The cache has 4 ways and 128 sets. An entry covers a 2 KB region of 16 lines,
so the cache covers 128 x 4 x 2 KB = 1 MB of the slice's address space. The
region state is one 64-bit word of sixteen 4-bit codes, held in memory at
``META_BASE + 8 x region`` as given in the interface specification, section 5.
The metadata area is 1/256 of the data it describes.

The tags and states sit in six ``fakeram7_128x64`` macros, which have no write
mask. Their content is below.

=======================  =====  =================  =============================================
macro                    count  word               content
=======================  =====  =================  =============================================
tag (``u_tag0..1``)      2      2 ways x 32 bits   valid bit and 22-bit tag (line address 32:11)
state (``u_state0..3``)  4      16 lines x 4 bits  one macro per way, the region's state word
=======================  =====  =================  =============================================

The set index is line address bits 10 to 4, and the tag is line address bits
32 to 11. A lookup takes three stages. In M0 the two tag macros and the four
state macros are read at the set index. In M1, the macros' read cycle, the
tags are compared and the hit way and a victim way are registered. In M2 the
outcome is decided against the current tables. The lookup's region is matched
against the update buffer entries and the fill slots while it is in M1, with
each entry and slot as it will stand in M2, so the decision starts from
registered match bits. A fill or a state write to a
set while a lookup of that set is in M1 makes the lookup retry. Pseudo-LRU
bits (3 per set) and dirty bits (one per way and set) are flip-flops, because
a tag word holds two ways and a whole-word write would otherwise overwrite the
other way's dirty bit.

State updates go through a state update buffer of 4 entries, each holding one
region's 64-bit state word. A store locks its region's entry at dispatch (a
full store or a new merge entry, while a join shares the lock of its entry)
and writes its new code into the entry when its write request is granted, or
at once for a zero line, so a state update never waits for a
lookup or a fill, and ``e_rr`` never waits on the metadata pipeline. A new
entry starts unresolved and holds only the codes written into it. It is
resolved by its own lookup (on a hit, the macro word with its codes on top) or
by the fill of its region (the fill word with its codes on top, which is also
what the fill writes to the state macro). Lookups of reads and merge entries
take a code from the entry when it is resolved or holds that line, and else
from the macro on a hit. An entry is written to its state macro when the
buffer needs room or in an idle cycle, and only while no store holds it. A
written entry stays in the buffer, clean, until its place is needed for
another region or its way is chosen as a victim. A store waits at dispatch
when all four entries are held by stores in flight or are unresolved.

The entry is therefore the only copy of its region's state that is updated
while it is held, and sequential lines of one region share one lookup and one
state write. Every state macro write is built from the buffer's own copy or
from a fill, and never from a word read earlier and held elsewhere.

A miss fetches the region's state from memory as one 1-sector read east, and
a dirty victim is written back as one 1-sector write with 8 bytes strobed.
There are two fill slots and at most one fill per set, and a miss on a region
whose fill is in flight waits for that fill. The victim is an empty way, else
the pseudo-LRU way if it is eligible, else the lowest eligible way. A way is
not eligible while a fill targets it or the update buffer holds it. A lookup
that matches the tag of a way that a fill slot targets is a miss, so a store
to the victim's region can never update a way that is about to be replaced.
The write-back uses the victim's state word from the lookup that chose it.
The write-back and the fill enter one in-order metadata request queue of 4
entries, write-back first, so a later fill of the same region reads what was
written back. A dirty bit is set when a state macro write carries codes that
memory has not seen (a fill merged with buffered codes, or a buffer
write-back), and is cleared when the write-back is queued. A read that cannot
be answered parks in one of 4 entries and is looked up again after any fill
write, metadata request sent, buffer write-back, or buffer entry losing its
last store.

Region + 1 is prefetched at a demand miss of a region, and at the first lookup
of a region that was itself reached by a prefetch. Region + 1 of the last
region is region 0. A prefetch makes its own lookup. If its region hits or is
already being filled, it only arms the next step. If it misses it takes a free
fill slot. A prefetch that misses and cannot start its fill (no free slot, a
fill in flight to its set, or no eligible way) waits in one of two prefetch
entries and is looked up again after the next event that wakes a parked read,
so a stream keeps its lead while both fill slots are busy. A trigger is
dropped when both entries are taken or one of them already holds its region.
The margin for a sequential read stream at one line every 4 cycles is below,
counted from the first read of a region, with a dirty victim written back
first.

=====  =========================================================
cycle  event
=====  =========================================================
0      first read of region R accepted on ``w_rd``
1      dispatch, lookup of R in M0
3      lookup of R decided in M2, prefetch of R + 1 armed
4      prefetch lookup of R + 1 in M0
6      miss decided, fill slot taken, write-back and fill queued
8      write-back accepted on ``e_req``
9      fill accepted on ``e_req``
57     fill beat returns at the 48-cycle round trip
59     fill handed on by the decompressor
60     tag and state of R + 1 written
64     first read of R + 1 accepted
65     lookup of R + 1 in M0, a hit
=====  =========================================================

The fill is written 4 cycles before the lookup of R + 1 reads the macros. A
store stream needs no such margin, because a full store never waits for its
metadata and its buffer entry is resolved by the fill. A stream that starts
cold misses on its first region and prefetches the second with it, which uses
both fill slots.

After core reset, after BIST and for META_LOAD a 128-cycle sweep clears every
tag, and the west ports stay not ready until it ends. The sweep also loads the
core's own copy of ``META_BASE`` from the control register. The copy is loaded
as the sweep starts. A flush makes passes over all 128 sets, each pass writing
back at most one dirty way of each set, until a pass finds nothing dirty. Its
entries stay valid and clean.

2.6 Metadata macro schedule
---------------------------

The six macros take one operation a cycle between them, chosen by the priority
below. A lookup reads all six, and the other operations write one or two.

========  ==========================================================  ===============  ===============
priority  operation                                                   tag macros       state macros
========  ==========================================================  ===============  ===============
1         sweep, 128 cycles, alone                                    write both       none
2         fill write                                                  write the way's  write the way's
                                                                      macro            macro
3         buffer write-back that a waiting store needs                none             write one
4         lookup of a buffer entry, parked read, new read, prefetch,  read both        read all four
          flush visit, in this order
5         buffer write-back in an idle cycle                          none             write one
========  ==========================================================  ===============  ===============

A fill writes the other way's half of the tag word as its own miss read it.
That half cannot change meanwhile, because a set has one fill at a time and
only fills and the sweep write tags. Fills come first, so a returned fill
never waits, and the decompressor and ``e_rr`` never wait on this pipeline.

A full store needs no lookup of its own, and a partial store takes its old
code from its region's buffer entry. Every read needs one lookup. The
operations per 64 cycles at the peak mix are below, with a store and a read
every 4 cycles and both streams sequential, so that each crosses one region.

====================  =============
operation             per 64 cycles
====================  =============
read lookups          16
buffer entry lookups  1
prefetch lookups      2
fill writes           2
buffer write-backs    1
total                 22 of 64
====================  =============

With reads at random lines that all miss, a read takes a lookup, a fill write
and a replay, so 16 reads take 48 operations and the stores 4 more, 52 of 64.
In both cases the macros are free often enough for the flush and for bursts
of fills, within the limit of 3 cycles in every 4 at the sequential peak mix.

2.7 Merge buffer
----------------

The merge buffer holds 16 lines. Its data sits in 4 ``fakeregfile_64x64``
macros (two-port, bit-masked writes), each holding 64 bits of every beat, at
address {entry, beat}. Byte-valid flags sit in a fifth ``fakeregfile_64x64``
at the same address, 32 flags a beat, with the upper 32 bits never written.
An entry passes through three states.

=======  =======================================================================
state    meaning
=======  =======================================================================
open     the old line has not yet returned, and partial stores of its line join
loaded   the old line is in a merge register and is being merged, and stores
         of its line join until the merged line is complete
free     the entry can be taken by a new partial store
=======  =======================================================================

A partial store's beats are written into the data macros in its dispatch cycle
and the three after, with the byte mask as bit mask. A new entry writes its
mask into the flags. A join reads the old flags of each beat in its data write
cycle and writes the union one cycle later, and the union tells when the line
is fully written. The old code comes from the region's buffer entry, and an
entry whose old code is not yet known waits for it. One entry asks for its
code each cycle, the lowest of those whose code the buffer holds, or else the
lowest that wants one, so an entry whose region missed never keeps the others
waiting. The fetch reads the old
line's sector count (4 for codes 0 and 5 to 15), with the old code in the
ORT. There is no fetch for code 1, whose old line is merged over zeros, nor
when all 128 bytes are written before the fetch is requested.

A store can also join a loaded entry. Its beats and flags are written as for
an open entry, and the merge register reads again every beat whose flags
change, so the join's bytes are merged over the old line with the earlier
stores' bytes. A merge register is never complete while a beat or a flag
write of its entry is under way, and an entry takes no more joins from the
cycle in which its merged line is complete, so a join always lands in the
line that goes to the compressor. Joins of loaded entries keep a full store
behind a partial store of its line off the store port for the time the old
line spends in the merge register. Before this rule the bench's joins run
lost 352 store cycles, and a store stood held at dispatch behind a loaded
entry in 181 cycles. With it the run lost 217 store cycles and its store
figure went from 4.500 to 4.308 cycles a line.

Three merge registers take old lines from the decompressor in arrival order
and hand them to the compressor in the same order, and the decompressor waits
only when all three are taken. Each is merged in place one beat a cycle from
the macros' read port, data and flags, oldest first. Only the beats that hold
written bytes are read, as recorded in 4 bits per entry when the flags are
written, so a store that leaves whole beats untouched frees its register
sooner. An entry with no old line to fetch (code 1, or every byte written)
reads all four beats and takes zeros where no flag is set. A merged line goes
to the compressor in a cycle in which no full line is dispatched, and not in
the cycle after the third beat of a store has reached the assembly buffer
with every mask bit set so far. At 16 lanes a line holds the compressor's
input for two cycles, so a merged line taken in that cycle would make the
full line wait a cycle at dispatch, and the store port with it. A partial
store whose first three beats are full loses its merged line that one cycle.

Old lines can return one every 2 cycles, while a register with four beats
to read is held for 6 cycles or more (four reads, the last merge and the
hand-off), and longer while the compressor takes full stores. Three registers
take such a burst without holding ``e_rr`` and the read returns behind it,
although the average at the peak mix is one old line every 8 cycles.

An entry is free from the cycle in which its merged line is handed to the
compressor, because its macro beats have all been read by then. In that cycle
the line takes an order-table entry as a store (2.3), which holds later reads
and stores of its line until the line's write request is granted or its zero
state is committed, exactly as the entry itself did before. The order table
gives the merged line its last free entry and dispatch its first, and a
merged line is handed off only while at least 4 order-table entries were free
in the cycle before, so the two never take the same entry. A merge entry then
lives from dispatch to hand-off, and the compressor, the east line buffer and
the write grant, about 5 cycles a line at the peak mix, no longer count
against the 16 entries.

2.8 East requests
-----------------

The east side keeps two compressed lines in arrival order, and the compressor
hands a line over whenever one of them is free. The east request arbiter
takes, in this order: the metadata request queue (write-back or fill), then
the line write, then old-line fetches and reads in turn. A line write is
granted at the earliest in the cycle in which the line leaves the compressor,
and its data beats follow in the order of the write requests, the first one
presented no earlier than its request.

``e_wd`` carries two sectors a beat and ``e_rr`` a whole line. The beats of
each east transfer are below. The bit layout and strobes are given in the
interface specification, section 2.3.

======================  ==========  ===========  ===============
transfer                ``e_req``   ``e_wd``     ``e_rr``
                        sectors     beats        beats
======================  ==========  ===========  ===============
line write, 1 sector    1           1            none
line write, 2 sectors   2           1            none
line write, 3 sectors   3           2            none
line write, 4 sectors   4           2            none
metadata write-back     1           1, 8 bytes   none
                                    strobed
read or old-line fetch  1 to 4      none         1
metadata fill           1           none         1
======================  ==========  ===========  ===============

2.9 Ordering rules at the ports
-------------------------------

The engine keeps the rules below at the west ports. A store is accepted in the
cycle in which its last beat is handshaken, and a read in the cycle in which
its request is handshaken.

====================================================  ====================================
case                                                  outcome
====================================================  ====================================
read accepted after a store to the same line          returns that store's data
read and store accepted in the same cycle, same line  the store is ordered first
two stores to one line                                the later one wins, byte by byte
two reads                                             no order between them, matched by id
====================================================  ====================================

The engine relies on these rules of its link partners. The fabric completes
requests that start at one sector address in the order they leave on
``e_req``. Its read returns never wait on the write data channel, and
``e_req_ready`` and ``e_wd_ready`` never wait on ``e_rr_ready``, so the fabric
must hold all 32 outstanding reads without blocking writes. The slice never
makes ``w_rr_ready`` wait on ``w_st_ready`` or ``w_rd_ready``.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are below. ``clk`` and ``ctl_clk`` come from the chip's clock
generator with aligned rising edges, so paths between them are timed as
synchronous and need no synchronizers.

===========  ===========  =====================  =====================================
clock        port         period                 domain
===========  ===========  =====================  =====================================
``clk``      ``clk``      943 ps                 everything but the two below
``ctl_clk``  ``ctl_clk``  1,886 ps, ``clk`` / 2  AXI4-Lite slave and control registers
``tck``      ``tck``      20 ns, asynchronous    TAP controller and its registers
===========  ===========  =====================  =====================================

Event counters are on ``clk`` and are read from ``ctl_clk`` over the
synchronous path. Commands from ``ctl_clk`` to ``clk`` are levels with an
acknowledge, because a one-cycle ``ctl_clk`` pulse is seen on two ``clk``
edges and a one-cycle ``clk`` event can fall between two ``ctl_clk`` edges.

Each of ``clk`` and ``ctl_clk`` gets a tree of its own from its port. The
``ctl_clk`` tree has about 150 sinks against about 21,000 on ``clk``, so it
comes out some 260 ps shorter. Buffers are added at the root of the shorter
tree until the mean register arrivals of the two agree within half a
buffer's delay, so the register crossings between them need no hold repair.
Port budgets count from each clock's mean register arrival. A clock gate's
enable must come straight from a register, never from a port, because the
gate is clocked ahead of its registers (3.4). The data registers of ``w_rr``
and ``e_wd`` and the ``w_rr`` skid entry are therefore clocked whenever a
beat is on hand, and the port's ready input only selects what they load.
In the same way the ``w_st`` input register and its skid entry load whenever
``w_st_ready`` is high and they are free, and ``w_st_valid`` only sets their
valid flags.

The crossings between ``tck`` and ``clk`` are the BIST start and macro select
(start through a two-flop synchronizer, select captured on the synchronized
start's rise) and the done and pass flags (two-flop synchronizers into
``tck``, pass settled before done rises and read only when done is set).

3.2 Resets
----------

Each domain has its own reset port: ``rst_n``, ``ctl_rst_n`` and ``trst_n``,
all active low. ``rst_n`` and ``ctl_rst_n`` are asserted asynchronously at the
port and pass a two-flop synchronizer into their domain, where flops have
synchronous resets, because ASAP7's scan flops have no asynchronous reset. In
test mode these synchronizers are bypassed, so the tester controls both resets
from their ports. The TAP's flops, which are off the scan chains, are cleared
asynchronously by ``trst_n`` as IEEE 1149.1 requires, so the TAP is reset even
with ``tck`` stopped.

``rst_n`` and ``ctl_rst_n`` must stay low for at least 4 cycles of their own
clock. Each synchronizer also delays the assertion by two cycles, while the
link partners and the AXI4-Lite master reset at the pin, so a pulse of 2
cycles lets a partner leave reset while the engine still presents transfers
from before the reset.

No port accepts a transfer while the logic behind it is in reset. The ready
outputs are low from the cycle in which the synchronized reset asserts. The
effect of each reset asserted alone is below.

=============  ==========================================================================================
reset          effect when asserted alone
=============  ==========================================================================================
``rst_n``      Every ``clk`` flop is reset: stores in the assembly and merge buffers, reads in flight,
               the metadata cache and its update buffer, and the event counters. Metadata updates not
               yet written back to memory are lost. Lines whose write was in flight are undefined in
               memory, and their metadata in memory may give the old or the new code. The west and east
               link partners reset their side of the links with ``rst_n``, so transfers in flight are
               dropped on both sides, and a BIST run is aborted. Control registers keep their values,
               so a command still set acts again (interface specification, section 7). After release
               the sweep loads the core's ``META_BASE`` copy and clears the tags for 128 cycles, and
               ``w_st_ready`` and ``w_rd_ready`` rise 132 ``clk`` cycles after ``rst_n`` is released at
               the pin (130 in test mode).
``ctl_rst_n``  The AXI4-Lite slave and every control register return to their defaults, and a transfer in
               flight is dropped (the AXI4-Lite master is reset with ``ctl_rst_n``). The core runs on.
               DRAIN, FLUSH and META_LOAD fall, so a drain in progress ends and the ports reopen.
               ENC_ENABLE returns to 4'b1111. The core's ``META_BASE`` copy and the event counters are
               unchanged.
``trst_n``     The TAP returns to Test-Logic-Reset with IDCODE selected and MBIST_CTRL cleared. A BIST
               run in progress is aborted within 3 ``clk`` cycles, its done and pass flags read 0, and
               the core sweeps the tags and reopens its ports. Without a run the functional engine is
               unaffected.
=============  ==========================================================================================

Software drains before a core reset that must keep data. The CTRL.DRAIN bit
closes the west ports, lets everything in flight complete and flushes the
metadata, and STATUS.IDLE then rises, as given in the interface
specification, section 7.1.

``META_BASE`` in the control registers is copied into the core's own copy at
each sweep (after core reset and after BIST) and by CTRL.META_LOAD. META_LOAD
acts only while the engine is drained and idle, and it also sweeps the cache,
because the cached states belong to the old area. A control reset alone never
changes the core's copy, so a running core never fetches or writes back
metadata at a default base.

3.3 Modes
---------

The block is signed off in the modes below.

===========  =======  ===========  =====  ============================================================
mode         ``clk``  ``ctl_clk``  tck    case analysis
===========  =======  ===========  =====  ============================================================
``func``     943 ps   1,886 ps     20 ns  ``test_mode`` 0, ``scan_en`` 0
``shift``    10 ns    10 ns        20 ns  ``test_mode`` 1, ``scan_en`` 1
``capture``  943 ps   1,886 ps     20 ns  ``test_mode`` 1, ``scan_en`` 0
``bist``     943 ps   1,886 ps     20 ns  ``test_mode`` 0, ``scan_en`` 0, macro muxes on the BIST side
===========  =======  ===========  =====  ============================================================

The uncertainty is 28 ps for setup and 8 ps for hold in every mode. Setup is
signed off at SS, 0.63 V, 100 C with OCV, and hold also at FF.

In the test modes the reset synchronizers are bypassed, so ``rst_n`` and
``ctl_rst_n`` reach every register directly. The tester must change them only
in shift cycles and hold them through every capture pulse, so in capture mode
they are bounded by the 10 ns shift period and not by one capture cycle.

3.4 Clock tree
--------------

The ``clk`` tree is built by the flow's tree builder after placement, in two
parts from the port. One part reaches the registers on the free clock (about
6,800 sinks, clustered about 20 to a leaf buffer within 50 um). The other
reaches the clock pins of the clock gates, which drive the gated registers
(about 16,000). Clock buffers are ``BUFx12f``, ``BUFx8`` and ``BUFx4`` in
LVT. The tree builder estimates clock wire with M5's resistance, because the
kit's default of 51 ohm/um is that of the lowest layers. Clock nets are
routed with the signals on M2 to M7, and the root nets get double spacing.

Synthesis gives one clock gate to each enable (35 gates), and the registers
of one gate span up to 200 um of the block's height. The tree builder clocks
such a gate early by the delay of the whole tree below it, and the gate's
enable path loses that delay (187 ps on average in run 11). After global
placement each gate is therefore cloned, so that every clone drives one
cluster of at most 32 registers within 40 um (half perimeter) from an
``ICGx4`` at the cluster's centre, with the enable and test enable of the
original. Each clone's clock pin then leads its registers by about 60 ps.

The SRAM clock pins are taken off the clock net before the tree is built.
Afterwards each pin gets a ``BUFx12f`` of its own, fed from the net that feeds
the leaf buffer of the nearest register on the free clock, so the macros are
clocked at the level of the flops around them. An SRAM clock pin is 25 fF, as
much as some forty flops, and on a register leaf it slowed that leaf's
registers by about 30 ps and broke the clock slew limit at TT on them (run 23).

The tree builder's fifth level drives its leaf buffers from one ``BUFx8``,
and where registers are sparse one such net can reach about 100 um across a
corner of the block. A trunk net with leaf buffers over 50 um from its
driver gets, for each group of such sinks within 50 um, a ``BUFx12f``
halfway to the group's centre, and its driver becomes a ``BUFx16f``. The
``ctl_clk`` tree is
balanced to ``clk`` by buffers at its root (3.1). A leaf whose slowest sink
sees more than 60 ps of slew at SS with placement parasitics is split after
the tree, so that a far register gets a buffer of its own and its arrival
stays near the mean of the port registers.

The targets below are for the ``func`` mode at SS unless the figure names
another corner, each with the figure of run 11 (routed, before the gate
clones). The limits on clock slew and port skew are the specification's, and
the other targets bound the tree's share of the timing budget.

===============================================  ======  ======  ========================
figure                                           target  run 11  reason
===============================================  ======  ======  ========================
mean ``clk`` arrival at the port registers       400 ps  384 ps  OCV on the clock paths
port register arrival from the clock's mean      47.1    57.1    port skew limit, 5% of
                                                                 the period
clock slew at TT                                 60 ps   71.5    sign-off limit
clock gate lead on its registers, tree stage     80 ps   187     enable path budget
``clk`` and ``ctl_clk`` mean apart, tree stage   10 ps   10.3    hold across the clocks
===============================================  ======  ======  ========================

The project's own figures report the insertion delay of each clock at its
port registers (least, mean and greatest) for every run.

4 Test
======

4.1 Scan
--------

Every flop on ``clk`` and ``ctl_clk`` is a scan flop (ASAP7 ``SDFH``, with an
inverting output). The flops are stitched into 16 chains, balanced within 8
flops and ordered by placement after global placement. Once the clock tree
is built, each run of one clock within a chain is reordered so that flops on
one leaf of the tree follow each other, which leaves hold to repair only
where the chain changes leaf. Chain membership and the lockup latches stay as
stitched, and no chain ends on a synchronizer's first stage. A ``DLLx1`` lockup
latch sits wherever a chain passes between ``clk`` and ``ctl_clk``. It is
clocked by the launching domain's clock and is transparent while that clock is
low, so the capturing flop sees the data held for a further half cycle, which
closes shift hold across the two clock trees at FF. The TAP's flops on ``tck``
are left off the chains, because the TAP is the access path for test and is
tested through its own instructions. Clock gates are ``ICGx*`` cells behind a
wrapper, with the test enable driven by ``scan_en``.

With the 21,700 flops of the first synthesis a chain holds about 1,360 flops,
and one load at the 100 MHz shift clock takes about 13.6 us.

4.2 Test access port
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The block has no
boundary-scan register, because its ports are internal to the GPU, so the
instructions that need one (EXTEST, SAMPLE/PRELOAD) are not implemented and
select BYPASS. The instructions are below.

================  ====  ==========================================
instruction       code  data register
================  ====  ==========================================
``IDCODE``        0001  32-bit device id 32'h01CE0001
``MBIST_CTRL``    0010  12 bits: start bit and 11-bit macro select
``MBIST_STATUS``  0011  22 bits: 11 done and 11 pass flags
``BYPASS``        1111  1 bit, also every unused code
================  ====  ==========================================

The field layouts are given in the interface specification, section 9.

4.3 Memory BIST
---------------

The BIST engine runs March C- at ``clk`` speed on the macros selected, writing
the two-port macros through their write port and reading them through their
read port. March C- makes 10 accesses a word: up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0), down(r0). Every selected macro runs together, one
access a cycle, on one address counter from 0 to 127. The two-port macros hold
64 words and are enabled only while the address is below 64, so every element
still visits their words in march order. Read data is compared in the cycle
after the read, and each macro's mismatch is registered once before it is
accumulated, so the macro's output path ends at a flop within one cycle.

A start takes effect only after the engine has been drained and its dirty
metadata written back. The start raises a request to the core, which closes
the west ports to new requests and drains. The core grants when it would raise
IDLE for a drain (interface specification, section 7.1), so nothing is in
flight, the merge buffer is empty, the metadata is clean and the macros are
idle. The macro muxes then move to the BIST side and the run starts. When the
request falls, at the end of the run or on an abort, the core sweeps the tags
and reopens the ports. From the grant until that sweep ends the engine
presents no valid on any link port and holds ``w_st_ready``, ``w_rd_ready``
and ``e_rr_ready`` low, although nothing is outstanding, so that no stray
return can reach a line buffer while the macros are on the BIST side. No line
is lost.

The length of a run is below, in ``clk`` cycles. G is the core's drain time,
which depends on the traffic in flight.

==================================================  =========
step                                                cycles
==================================================  =========
start bit through its synchronizer, request raised  3
request to grant                                    G
grant to macro muxes on the BIST side               1
march, 10 x 128                                     1,280
last reads through the comparators                  4
request and muxes fall, pass written                0
done set                                            1
total                                               1,289 + G
==================================================  =========

The macros are on the BIST side for 1,284 cycles, and a run takes about
1.22 us plus the drain. Done reaches MBIST_STATUS 2 to 3 ``tck`` edges later.
The tag sweep of 128 cycles then runs before the ports open.

5 Ports
=======

The port groups are below. Each group's prefix is used by the sign-off limits,
so it must not change. The signals and handshakes are given in the interface
specification.

================  ===========  ===========  ==============
group             prefix       clock        external delay
================  ===========  ===========  ==============
store             ``w_st_``    ``clk``      380 ps
read request      ``w_rd_``    ``clk``      380 ps
read return       ``w_rr_``    ``clk``      380 ps
east request      ``e_req_``   ``clk``      470 ps
east write data   ``e_wd_``    ``clk``      470 ps
east read return  ``e_rr_``    ``clk``      470 ps
control           ``s_axil_``  ``ctl_clk``  850 ps
TAP               ``tap_``     ``tck``      9 ns
scan              ``scan_``    none         none
================  ===========  ===========  ==============

Every west and east port is registered at the boundary, so a port path is one
wire and its buffers between the pin and a flop. The time left inside the
block is below, after the external delay and the setup uncertainty.

==============================  ========  ==============  ========
path                            period    external delay  inside
==============================  ========  ==============  ========
west in or out                  943 ps    380 ps          535 ps
east in or out                  943 ps    470 ps          445 ps
``s_axil_`` in or out           1,886 ps  850 ps          1,008 ps
``tap_tms``, ``tap_tdi`` in     20 ns     9 ns            10.97 ns
``tap_tdo`` out (falling edge)  10 ns     9 ns            972 ps
==============================  ========  ==============  ========

The east ports have the least time, so their flops are placed nearest their
pins.

6 Floorplan
===========

6.1 Die size
------------

The die is a rectangle 1.5 times as tall as wide at 48% starting
utilization, sized from the synthesized area by flow/floorplan.py. The areas
that size it are below, from the early estimate, from the first synthesis
(about 105,000 cells at 32 lanes) and from the synthesis of run 15 (commit
020f076, 124,062 cells at 16 lanes, with the widened east channels). The
outline is fixed from the synthesis at RTL freeze.

========================================  ==========  ===============  ==========
item                                      estimate    first synthesis  run 15
========================================  ==========  ===============  ==========
standard cells                            7,000 um2   14,074 um2       17,099 um2
scan flop increment                       included    1,574 um2        1,907 um2
6 x ``fakeram7_128x64`` (16.72 x 21.60)   2,167 um2   2,167 um2        2,167 um2
5 x ``fakeregfile_64x64`` (8.36 x 28.00)  1,170 um2   1,170 um2        1,170 um2
total                                     10,337 um2  18,985 um2       22,344 um2
core at 48%                               21,536 um2  39,552 um2       46,550 um2
========================================  ==========  ===============  ==========

A core of width w and height 1.5 w gives w = sqrt(46,550 / 1.5) = 176.2 um.
Run 15's core is 175.50 um by 265.41 um (47.97%), and with a margin of 2.16
um on every side its die is 179.82 um wide and 269.73 um tall, 48,503 um2.
That is over the outline goal of the specification's limits (48,000 um2) by
1%, because of the growth given in section 2. The first synthesis gave a die
of 165.78 um by 248.67 um, and the estimate would have given one of about
120 um by 180 um.

6.2 Arrangement
---------------

The long edges carry the data. The 1,024-bit line is spread across the height,
one word lane per horizontal strip. The store datapath runs west to east
through the compressor in the west half, and the return datapath east to west
through the decompressor in the east half. The pack and unpack muxes move data
vertically inside the middle third. The recompression loop returns from the
decompressor to the compressor through the merge unit, which sits in the
centre.

The six metadata macros stand in two rows of three in the north band, next to
the metadata pipeline, the ORT and the CSR, because that logic is narrow and
address-bound. The two rows stand 0.192 um apart, because each macro's lowest pin
(rd_out[0]) lies 48 nm above its bottom edge and would break M4 spacing against
an abutting macro below. The five merge-buffer macros stand along the south edge below
the merge unit, in a group of three and a group of two with a gap between
them, to spread their power. Every macro is placed unrotated, because its pins
are all on its left edge on M4, and that edge faces a channel at least 8 um
wide for the BIST muxes and pin access. The macro positions at the first
synthesis are below (lower left corners).

=====================  ===============================  =================
macros                 x (um)                           y (um)
=====================  ===============================  =================
tag and state, 2 rows  52.76, 79.49, 106.22             203.28 and 224.88
merge data and flags   35.37, 53.73, 72.09 and 113.67,  2.16
                       132.03
=====================  ===============================  =================

The macros of a row are 26.73 um apart in the north and 18.36 um in the south,
which leaves a channel of 10 um at each macro's left edge, and the two south
groups are 33.2 um apart. The bands that result are below.

======  ========  ========================================================
band    height    content
======  ========  ========================================================
north   45.4 um   two 21.6 um macro rows, metadata pipeline, ORT, CSR, TAP
middle  173.1 um  32 word-lane strips of about 5.4 um, both datapaths
south   30.2 um   28 um merge-buffer macros, merge unit, MBIST
======  ========  ========================================================

If the datapath units hold 60% of the cell area, the middle band is filled to
about 34%, which leaves room for the line-wide muxes.

6.3 Pins
--------

The pin counts by edge are below. West and east pins are on the horizontal
layers M4 (48 nm pitch) and M6 (64 nm pitch). The data pins take the edge from
3.16 um to 197.04 um, and the valid, ready, address, id and control pins the
rest up to 245.51 um, next to the metadata pipeline and the ORT. North and
south pins are on the vertical layer M5 (48 nm pitch), the north ones between
26.38 um and 139.40 um and the south ones between 3.16 um and 162.62 um.

=============  ===========================================================  =====  ========  ======  ============
edge and span  groups                                                       pins   length    tracks  tracks a pin
=============  ===========================================================  =====  ========  ======  ============
west data      ``w_st_data``, ``w_st_mask``, ``w_rr_data``                  544    193.9 um  7,068   13.0
west control   the other ``w_st_``, ``w_rd_`` and ``w_rr_`` signals         86     48.5 um   1,766   20.5
east data      ``e_wd_data``, ``e_wd_strb``, ``e_rr_data``, e_rr handshake  1,602  193.9 um  7,068   4.4
east control   the other ``e_req_``, ``e_wd_`` and ``e_rr_`` signals        55     48.5 um   1,766   32.1
north          ``s_axil_`` 98, ``tap_`` 4, clocks and resets 6              108    113.0 um  2,354   21.8
south          ``scan_in`` 16, ``scan_out`` 16, ``scan_en``, ``test_mode``  34     159.5 um  3,322   97.7
=============  ===========================================================  =====  ========  ======  ============

West and east data pins are ordered from south to north by word lane, each
word's data and mask or strobe bits together, so that a port word enters at the
height of the strips it feeds. ``e_rr_valid`` and ``e_rr_ready`` sit at the
middle of the east data, because ``e_rr_valid`` arrives late in the cycle and
loads the decompressor's select copies along the whole line. The densest span,
the east data, has a pin every 4.4 tracks over the two layers on the outline of
section 6.1, which is sized again from the synthesis of the widened east ports.

6.4 Routing and power grid
--------------------------

Signals are routed on M1 to M7, and M8 and M9 carry power alone. The block's
supply pins are its M9 straps, where the bumps feed it. The bumps stand on one
array, 50 um between neighbours, with VDD and VSS alternating, and each bump
feeds the M9 straps of its rail under its 16 um pad. The grid is below.

=====  =================  ========  =======  ======================================
layer  use                width     pitch    note
=====  =================  ========  =======  ======================================
M1     rails              0.018 um  0.54 um  follow the rows
M2     rails              0.018 um  0.54 um  follow the rows
M5     straps             0.12 um   2.7 um   also at 1.08 um over the macros, whose
                                             supply pins are on M4
M6     straps             0.288 um  5.4 um
M7     straps             0.544 um  10.8 um
M8     power-only straps  1.8 um    6.0 um
M9     power-only straps  1.8 um    6.0 um   supply pins, fed by the bumps
=====  =================  ========  =======  ======================================

A rail's nearest bumps are 70.7 um apart, so the current spreads far across
the die, and M8 and M9 carry most of it. Each rail therefore takes 30% of both
layers, in straps just below the layers' 2 um maximum width, and a pad covers
two or three straps of its rail.

The M5 pitch sets how far the rails carry current. A row that ends at a macro
halo is fed from one side only, and the leaf clock buffers of the macro pins
stand at such row ends. With M5 at 5.4 um the VSS drop peaked there in runs
06 and 09; at 2.7 um an estimate on run 09's final database put the peak at
about a third, at the cost of 6% of the M5 tracks.

7 Power and IR drop
===================

Peak power is the sustained workload of section 8.3, with stores,
recompression and read returns all at full rate. The estimate below is at the
typical corner (0.7 V, 25 C), with the cell and flop counts of the first
synthesis. The macro figures rest on typical-only SRAM models, so every figure
here is an estimate until the sign-off power run.

====================  =======  =======================================================
part                  power    basis
====================  =======  =======================================================
6 single-port macros  15.0 mW  2.5 mW each
5 two-port macros     15.0 mW  3.0 mW each
flops                 10 mW    21,700 flops at about 1 fJ a cycle, 45% of them clocked
clock tree            3 mW     buffers and clock gates
combinational logic   4 mW     83,000 cells at about 0.3 fJ a toggle, 15% activity
leakage               1 mW     typical corner
total                 48 mW
====================  =======  =======================================================

The 2.5 and 3.0 mW figures are each macro's whole power. The kit's macro views
carry placeholder power of their own (1.345 pJ a clock edge), so the flow
derives run-time copies of the two views without their power groups, names
them for sign-off, and sign-off adds the specification's figure to each macro.

The static IR drop must be within 3% per rail at 1.25 times peak power. Static
drop scales linearly with current, so the limit is 3% / 1.25 = 2.4% at the
workload's power, which is 16.8 mV of the 0.7 V typical supply. The block takes
the whole of this budget, because its M9 straps are fed directly at the
bumps (the integration notes, section 5). At 48 mW the supply current is
about 69 mA per rail.

8 Verification
==============

8.1 Reference model
-------------------

The Python reference model encodes and decodes a line to and from its memory
format under the enables, packs and places the metadata word, forms the east
requests and beats, and gives each read's expected data from a sequence of
accepted stores and reads by the rules of 2.9. Its own tests include a check
that a corrupted sector is rejected.

8.2 Protocol models
-------------------

The ordering and metadata protocol is model-checked with rumur on two Murphi
models, which ``make model`` runs outside CI. The generated C is compiled with
``-O2 -mcx16`` and run on 2 threads, and a run that is undecided after 300 s
fails. Every rule of this specification that a model can break is a fault
constant in that model, off by default, and a second run sets each one and
must stop with its own counterexample. The default runs are below, from the
last run at 2 threads. All four end with no error found, and all ten fault
variants were caught.

==================  ========================================  ==========  =====
run                 size                                      states      time
==================  ========================================  ==========  =====
messages            2 lines, 1 way, 2 ORT ids, 1 merge entry  11,498,879  189 s
messages, reset     the same with core reset, 1 ORT id        7,378,766   108 s
pipeline, one way   1 way, 2 regions of 2 lines, 2 codes      376,473     5 s
pipeline, two ways  2 ways, 2 regions of 2 lines, 2 codes     4,863,943   78 s
==================  ========================================  ==========  =====

The message model exchanges atomic messages between slice, engine and fabric.
Two lines, each alone in its own region, share one metadata set of a single
way, so every access to the other line evicts. A line has two one-bit bytes,
a sector is one byte, and the encodings are uncompressed and zero. The engine
has a two-entry request table in acceptance order, the same-line hold, one
merge entry, a two-id ORT, one compressor slot shared by full stores and
merged lines, one metadata way with its dirty and filling flags, and the west
return staging. It checks that every read returns the last store accepted
before it, byte by byte, that memory decoded with its current code equals the
last stores whenever the engine is idle, that no message arrives that its
receiver does not expect, and that no state is stuck. The reset run clears the
engine and both link partners at any time and checks data and ownership only,
because the reset rule is always enabled.

The pipeline model fires one rule per clock cycle, with that cycle's ``e_rr``
return as its parameter. It holds the tag word, one state word per way, dirty,
pseudo-LRU and filling flags, a one-entry state update buffer with an install
register and a write stage behind it, one fill, one merge entry, a two-entry
request table and a three-stage compressor. The tag macro and each state
macro take one access a cycle. It checks that every line's state, wherever it
stands, is the code of the last store whose update is done, that every lookup
sees that code, that no store writes its state after a younger store to its
line, that a state update always finds its region in the way it looked up,
and that nothing deadlocks with fills, old-line returns and misses together.
Its schedule and its update buffer are simpler than the design's (2.5, 2.6),
so it checks the rules and not the design's exact pipeline.

The fault variants and the errors they give are below.

===================  ========  ===================================================
variant              model     error caught
===================  ========  ===================================================
join any             messages  memory does not hold the last store when idle
no line hold         messages  a read return differs from the last store
victim hits          messages  a state write for a region not in the cache
miss in compressor   messages  deadlock
keep returns         messages  a read return for an id the engine has not issued
victim hits          pipeline  a state update for a way that no longer holds it
evict busy           pipeline  a state update for a way that no longer holds it
no line hold         pipeline  an older store writes its state after a younger one
arrival word (DR-2)  pipeline  a line state differs from the last store's code
no forward           pipeline  a line state differs from the last store's code
===================  ========  ===================================================

The models needed the rules below, which this specification states where
given.

* A partial store joins an open merge entry only while no later request of its
  line waits (2.3). The exemption as first worded is wrong, because a full
  store or read held behind the entry would then be overtaken.
* The same-line hold covers a partial store from its acceptance on, not only
  from its merge entry's allocation (2.3).
* A merged line's state write never waits for a miss (2.5). The model keeps a
  pending update on the way, and the design holds the region's buffer entry.
* A full store that is held waits before the compressor, never inside it, so a
  merged line from ``e_rr`` can always reach the compressor (2.1).
* A request that missed does not block the lookups of younger requests to
  other regions (2.5).
* An old line with code 1 needs no fetch (2.7).
* Every newer copy of a state word is checked ahead of the macro, and a
  victim's write-back takes its word only when no newer copy is pending (2.5).
* Fills and state writes take the macros ahead of lookups (2.6).
* A core reset also drops the read returns that the fabric holds, which is why
  the link partners reset with ``rst_n`` (3.2).

The model's rule that an old line enters the compressor ahead of a full store
is met differently in the design. There the full store goes first, and a
merged line takes any cycle without one. Full stores arrive at most once in 4
cycles, so merged lines keep at least 3 cycles in 4, and the three merge
registers hold the returned old lines meanwhile.

The full store's join of an open merge entry (2.3), joins of a loaded
entry, and the merged line's order-table entry from its hand-off (2.7) came
after the model runs above, and neither model has them. In the message model a full store is still
held by every merge entry of its line.

The models leave out beats (a store and a return are one message each, so a
cut write burst is not modelled), fabric back-pressure and the deadlock of
DR-15, which needs two merge entries, sector counts, the base-delta encodings,
the enables, prefetch, flush, drain, BIST, two slice ids, more than two
regions, two fills in flight, an update buffer of more than one entry, and
throughput. The run with two ways and three regions, which would combine
eviction and buffer replacement, passed 14 million states without finishing in
5 minutes and was cut. The message run is the nearest to the limit, at 189 s,
and its next cut would be partial stores of one value only. Livelock, such as two regions evicting each other, is
not flagged.

Each counterexample is a directed testbench case, below. A slow fetch is held
by the fabric model for 40 cycles or more, and every case ends by reading
back every line involved against the reference model.

====  =======================================================  ===================================================
case  stimulus                                                 expected
====  =======================================================  ===================================================
T1a   metadata hit on L, partial store P1 (byte 0), full       L is F's data with byte 1 from P2, and P2 does not
      store F, partial store P2 (byte 1) back to back, slow    join P1's entry
      fetch
T1b   partial store P1 (byte 0), read R, partial store P2      R returns the old line with P1's byte 0 and without
      (byte 1) to L, slow fetch                                P2's byte 1
T2    L's region not cached, partial store P to L, read of L   the read returns P's byte
      in the next cycle
T3    a set of dirty regions, read of a new region of the      the store waits for the fill and misses, and V's
      set with a slow fill, full store of a new encoding to    line reads back with its new encoding after V is
      the victim region V during the fill                      evicted and filled again
T4    partial stores whose bytes fill L, no fetch needed,      no hang, and L is the full store's data
      and a full store to L right behind them
T5    four partial stores to four regions of one set with      the read waits until a merge entry has written its
      slow fetches, then a read of a fifth region of the set   state
T6    partial store P to L with a slow fetch, then a full      F joins P's entry, one state write, and L reads
      store F to L                                             back as F's data
T7    full store of a compressible line to line 0 of region    line 0 keeps the full store's encoding
      R, partial store to line 1 of R within 2 cycles, slow
      fetch
T8    read out as id k, core reset with both link models,      no return from before the reset reaches the engine
      then a read that reuses id k
T9    regions A and B in one set, full stores to A line 1      A line 1 keeps its new encoding
      (new encoding), to B, and to A line 0, with 0 to 8 idle
      cycles between them
====  =======================================================  ===================================================

T1a, T1b and T2 fail on the ordering rules as they stood before the design
review, and T1a and T1b also on the first wording of the join exemption. The
other cases pass on the reviewed rules and guard them in the RTL.

Four more runs end with directed cases of drain, BIST and dispatch, below.
``+case=NAME`` runs one of the first five alone.

=============  ==========  =============================================  ==============================================
case           run         stimulus                                       expected
=============  ==========  =============================================  ==============================================
drain_cleared  resets      DRAIN cleared by a CTRL write while its        IDLE only after a flush that started after
                           flush runs, full stores to a set the flush     the last store, and every stored code in
                           has passed, DRAIN set again                    memory
drain_reset    resets      as drain_cleared, with a control reset in      as drain_cleared
                           place of the CTRL write
drain_full     resets      first beat of a full store of zeros over a     the line's zero code in memory at IDLE
                           code-0 line in each cycle around the one in
                           which DRAIN takes effect
drain_partial  resets      as drain_full, a partial store over a zero     the line's new code in memory at IDLE
                           line
bist_store     bist        first beat of a full store of zeros in each    the zeros in memory after the run, and read
                           cycle around the one in which a BIST start     back
                           reaches the core
five regions   metadata    40 rounds of partial stores to line 1 of four  every store written east, no 5,000 cycles
                           regions of one set, then to line 2 of a        without a transfer on any port
                           fifth and of the four, at a 20-cycle round
                           trip
held read      ordering    partial store to A with a 300-cycle fetch,     each read of B returns within 150 cycles of
                           one, two or three reads of A, a full store to  its acceptance
                           A, reads of eight lines B
=============  ==========  =============================================  ==============================================

8.3 Workload
------------

The testbench's workload run is the peak of the requirements, with stores,
recompression and read returns all at full rate. It measures the throughput
figures and gives the activity for the power run. It is defined as follows.

* Stores: one sequential stream of line addresses that crosses 2 KB regions,
  offered back to back, 2,048 lines. Every store is partial, so every store
  line is recompressed. Its byte mask takes one of six forms with equal
  chance: random bytes, the lower 64 bytes, all but one byte, one byte, bytes
  32 to 95 with one random pattern inverted in bytes 16 to 19 and 24 to 27 of
  every beat, and the OR of two random masks. A mask that comes out full loses
  one random byte.
* Line contents, drawn per line: 25% zero, 20% repeated value, 20% base-delta
  8, 15% base-delta 16, 20% incompressible. The old line under a store equals
  the new one outside the mask and is random under it. It is pre-loaded in
  memory with its best encoding and its metadata.
* Reads: 2,048, with a read request waiting whenever the engine can take one.
  Each read goes with equal chance to the next line of the store stream that
  is more than 160 lines behind the last accepted store, in stream order, or
  to the next line of a sequential stream that the fabric model pre-loaded
  with its metadata. Until 160 lines have been stored every read goes to the
  pre-loaded stream. A pre-loaded line is held in its best encoding in 60% of
  cases and otherwise in a random code that decodes it, reserved codes
  included. ``w_rr_ready`` is always high, so the return figure measures the
  engine and not the offered rate.
* Fabric: random round trip of 8 to 48 cycles, out of order between ids, in
  order per address, with random back-pressure on ``e_req`` and ``e_wd`` (each
  ready in 90% of cycles) that is independent of ``e_rr``.

Two more runs are held to the same throughput limits: the workload with every
line incompressible, 1,024 lines each way, and a mix of 1,024 lines with half
of the stores partial and reads offered at one every 4 cycles on average from
a token bucket that lets up to 16 requests go ahead.

The figures and their limits are below. The first 64 lines of each direction
are warm-up with cold metadata misses. A throughput figure counts the cycles
from the first beat of line 65 to the last beat of the final line, inclusive,
divided by the lines in that window. The latency figures are measured on
isolated accesses with the engine otherwise idle, the metadata hit (store)
and an ORT entry free (read), port to port as in 2.1 and 2.2.

=====================================  =====
figure                                 limit
=====================================  =====
``FIGURE store_cycles_per_line``       4.0
``FIGURE return_cycles_per_line``      4.0
``FIGURE read_return_latency_cycles``  5
``FIGURE full_store_latency_cycles``   7
=====================================  =====

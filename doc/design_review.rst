=====================================================
cannock-lce line compression engine: design review
=====================================================

1 Scope
=======

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Only faults shown with a failing case were kept. DR-1 to DR-12 come from the
review of the first architecture and DR-13 to DR-18 from a second review of
the revised one. The specification carries every fix.

2 Findings
==========

The findings are below, each with its failing case, severity, the fix or the
reason for none, and the test or run that covers it.

=====  ========================================  ========  ==========================================  ==========================================
id     failing case                              severity  fix or reason for none                      covered by
=====  ========================================  ========  ==========================================  ==========================================
DR-1   Two regions in one tag word, stored       high      Dirty and pseudo-LRU bits in flops, tags    bench metadata run (two regions sharing a
       alternately, clear each other's dirty               written only by fills and the sweep, one    tag word, evicted by four more), Murphi
       bit in a whole-word tag write, and a                fill per set at a time.                     pipeline model
       later read decodes the line as
       uncompressed.
DR-2   A partial store writes back a state word  high      State updates go only through the state     bench metadata run (full store to another
       read 50 cycles earlier and undoes a full            update buffer, whose entry is the one copy  line during a fetch), Murphi pipeline
       store to another line of the region.                updated. The merge entry takes only the     model cases T5, T7 and T9
                                                           old code, and held ways are never victims.
DR-3   Reads and old-line fetches of             high      ``e_rr`` 512 bits wide, two sector          bench peak run (uncompressed lines, half
       incompressible lines need 8 sectors                 buffers, a line handed on in one cycle.     the stores partial) and workload run
       every 4 cycles on a 256-bit ``e_rr``.
DR-4   A blocking miss per region and 16 ids     high      A miss holds only its own region, with two  bench workload run at round trips up to 48
       give about 7 cycles a line at a 50-cycle            fill slots, prefetch, a 32-entry ORT and a  cycles, metadata run (cold miss, stream at
       round trip.                                         stated 48-cycle round trip.                 48 cycles)
DR-5   Fetches returned ahead of a blocked fill  high      Fills are written first and state updates   bench metadata run (15 fetches out, fill
       fill the pipeline, ``e_rr_ready`` falls             never wait behind a miss, so ``e_rr``       returned last), Murphi deadlock checks and
       and the fill never arrives.                         never waits on the metadata pipeline.       case T4
DR-6   A core reset in mid-traffic leaves the    high      Link partners reset with ``rst_n``, ready   bench resets run (each reset alone in
       fabric returning ids to a new engine,               outputs low from the synchronized reset,    mid-traffic, an access in the first cycle
       and stores taken during the synchronizer            the DRAIN bit, losses stated.               after, drain then reset), Murphi reset run
       delay are lost.                                                                                 and case T8
DR-7   A BIST start in mid-traffic overwrites    high      TAP flops cleared by ``trst_n`` at once,    bench bist run (start in mid-traffic,
       open merge entries, and a TAP reset with            start granted only after drain and flush,   ``trst_n`` with ``tck`` stopped),
       ``tck`` stopped can launch BIST.                    select taken on the synchronized start.     four-state reset run, netlist BIST
DR-8   One-cycle events are lost or doubled      medium    Counters on ``clk`` read synchronously,     bench registers run (counters against the
       between ``clk`` and ``ctl_clk``.                    commands are levels with an acknowledge.    model), metadata run (one-cycle FLUSH acts
                                                                                                       once)
DR-9   A separate merge-fetch lookup makes the   medium    The merge entry takes its old code from     bench peak and workload runs, Murphi
       metadata macros busy every cycle at the             the buffer, stores make one lookup per      pipeline model
       peak mix.                                           region, and the schedule is stated.
DR-10  The latency tables were counted one       medium    Both tables restated port to port, the      workload run latency figures, 6 and 4
       cycle short.                                        sector buffer is the east input register,   against 7 and 5
                                                           and no repair register goes into these
                                                           paths.
DR-11  The kit's placeholder macro power is      medium    Run-time macro views without power groups,  sign-off power and IR runs, each macro at
       counted on top of the specification's,              the south row split in two, each bump fed   2.5 or 3.0 mW
       giving about 77 mW and 3.1% drop.                   over its pad footprint.
DR-12  The cell ceiling admits three times the   medium    None. The ceiling only bounds the           placed-instance count of every placed run
       50,000-instance estimate.                           synthesized netlist. ``LANES`` sets the
                                                           size, and the placed count is reported.
DR-13  A store followed by a partial store or a  high      A request matching an earlier one in        bench ordering run (both orders, every
       read of its line gets the old code from             flight, either a store, is held at          pair of the same-line table), Murphi cases
       its lookup, and a read followed by a                dispatch until the earlier one has issued   T1a, T1b, T2 and T6
       full store can be overtaken in the                  east and written its state. A partial
       fabric.                                             store joins an open entry only while no
                                                           later request of its line waits.
DR-14  A victim way still hits while its         high      A lookup that matches a way targeted by a   bench metadata run (victim way out of use
       replacement is fetched, and a store to              fill is a miss, and held ways are never     during its fill), Murphi case T3
       it is lost when the fill lands.                     victims.
DR-15  Reads take the fabric's freed queue       high      Port rule: ``e_req_ready`` and              bench fabric with back-pressure on
       entries ahead of a recompressed write,              ``e_wd_ready`` never wait on                ``e_req`` and ``e_wd`` apart from ``e_rr``
       and ``e_rr`` and ``e_req`` wait on each             ``e_rr_ready``.                             (stress runs), Murphi deadlock checks
       other.
DR-16  A control reset alone returns META_BASE   high      The core keeps its own copy, loaded at      bench resets run (control reset alone with
       to its default, and the next fill and               each sweep and by META_LOAD while drained.  a non-default base), metadata run
       write-back use the wrong area.                                                                  (META_LOAD)
DR-17  Incompressible reads and partial stores   medium    State macros fixed by the state update      bench peak run (every store partial, the
       at full rate overload the hit way's                 buffer. Channel open: ``e_rr`` stays full   open bound), workload run on the
       state macro, and fills then overload                with the ports fixed, at 4.13 cycles a      specification's mix
       ``e_rr``.                                           line.
DR-18  A prefetch at mid-region lands 12 cycles  high      Prefetch of the next region at the first    bench metadata run (stream at the longest
       late at a 48-cycle round trip, giving               access to a region.                         round trip), workload run
       4.75 cycles a line.
=====  ========================================  ========  ==========================================  ==========================================

3 Open items
============

DR-17 is open for its channel part. With every line incompressible and reads
and partial stores both at full rate, ``e_rr`` carries 4 beats every 4 cycles,
and the two metadata fills per 64 cycles raise both throughput figures to
4 x 66 / 64 = 4.13 cycles a line against the limit of 4.0. The ports are
fixed, so the bound is stated in the specification, and the limit of 4.0 is
measured on the specification's workload mix.

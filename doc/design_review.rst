=========================
Ischia-TL15 Design Review
=========================

.. sectnum::

First review
============

The plan was reviewed before any design work by working concrete cases through
it, recomputing its budgets and looking for its own hazards. The fifteen
findings are listed below, serious ones first, each with its fix and the test
or run that covers it. The specification carries every fix. Testbench runs are
named as the testbench names them, and every run named without a mark passes on
the RTL as it stands. Sign-off, netlist and flat timing results are those of run
r18 in the runs table unless another run is named (r20 is the build with the
functional clock gates, r21 the signed-off build with the slice's segmented
supply pins). Model results are those of
``make model`` and ``make model-variants``.

The extest run tests all 16 slice inputs and so all 24 inter-partition links,
with a pattern that differs by link, in about 737,000 core_clk cycles. The
sign-off configuration runs it in full.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With all four clients reading lines of one slice (a 512-byte stride),
       requests fill all 26 ring registers, and the slice can neither eject
       nor inject.
     - serious
     - Every flit other than a response travels against a credit: request
       credits per client at each slice, two L2 queue places per slice and
       one configuration access. Fills are always taken.
     - one_slice (0.995 beats per cycle in r18), message model (passes)
   * - 2
     - A miss at the head of an in-order request queue that finds the MSHR
       file full waits for a fill, and every hit behind it waits too.
     - serious
     - The miss returns to the tail of the request queue, so the hits go on.
     - mshr (MSHR file full while hits to the other slices run at 3.0 beats
       per cycle or more), pipeline model (passes)
   * - 3
     - A victim way either keeps its old line until the fill, is chosen again
       by a second miss, or hits before its fill, because the tag entry has
       no pending state.
     - serious
     - Valid and pending bits per way in flip-flops. The victim is allocated
       and written pending at the miss, becomes valid after the fourth beat,
       and a tag write is forwarded to the next lookup of its set.
     - merge (misses, fills and hits on one set in consecutive cycles, then
       random traffic over eight lines of one set), pipeline model (passes,
       and fails without tag write forwarding)
   * - 4
     - A client that reads one line twice in a row is held at its stop until
       the first response ends, which breaks the 23-cycle limit and gives a
       stream 0.19 beats per cycle.
     - serious
     - The hold is removed. The second request is requeued in the slice and
       served as a hit after the fill.
     - merge (one client twice on a missing line, second first beat within
       23 cycles of the first, and repeated hits of one line), latency
   * - 5
     - A link through a top stop (S5, C2, S3) takes two cycles from update to
       capture, so a single capture strobe reads the old value on 16 of the
       24 inter-partition links.
     - serious
     - One capture strobe per slice input, delayed one cycle per hop. Top
       stops pass every link bit through their ring registers in XTEST.
     - extest on all 24 links, and the same from the TAP on the routed
       netlists of r18 (``make routed-extest``). ``make routed-link-fault``
       holds flit bit 100 of the C0 to S0 link at 1, and the test names it
       as S0's cw input bit 101 from S1 (2 hops) and fails the links S1 to
       C0 and C0 to S0 alone, both carrying S1's cw signature.
   * - 6
     - After a core reset alone, a fill for a request made before it is
       written into the line that reused its tag, and beats in the fill
       buffer are never credited.
     - serious
     - l2_link_ready, low while the L2 stop is in reset. The L2 drops this
       block's requests, fills and credits while it is low and holds eight
       credits after it rises.
     - reset (core reset with fills in flight, fill beats sent while
       l2_link_ready is low, an L2 model that follows it and requests in the
       first cycle after the reset)
   * - 7
     - Valid bits kept in the tag macros start unknown or all ones, so the
       first lookup after reset can hit in every way.
     - serious
     - Way state in reset flip-flops. The macros hold only tags.
     - reset (requests in the first cycle after a core reset), four-state
       reset simulation (``make xcheck``, 13 of 13 control outputs known
       within 400 cycles on the RTL and the routed netlists), gate-level runs
       from all ones (sign-off gate-level check, passed at both levels)
   * - 8
     - A core reset during a register read leaves the configuration side
       waiting for ever, and a configuration reset lets a late reply answer
       the next access.
     - serious
     - Each side's reset is synchronized into the other. Accesses during a
       core reset get an error reply, and a sequence bit drops stale replies.
     - reset (each reset alone with a configuration access in flight, and an
       access in the first cycle after each), registers
   * - 9
     - Bumps in a checkerboard on a 50 um array are 70.7 um apart per rail,
       and the top's drop comes to 2.3 to 3.9% against its share of 1.8%.
     - serious
     - Each rail on its own 50 um lattice, the two offset by 25 um, each bump
       feeding the straps under its pad. The 2.4% is split as 0.4% in a
       slice and 2.0% at the top.
     - sign-off IR drop of the slice (r21: 0.265% on VDD and 0.267% on VSS
       against 0.4%); sign-off IR drop of the top (r21: 0.495% on VDD and
       0.517% on VSS against 2.0%; r20 missed with 2.68% and 2.88% until the
       slice's supply pins were cut into 10.8 um rectangles); the sum at 1.25
       times the power of the workload run's window (``make check-ir-sum``,
       r21: 0.95% and 0.98% against 3%)
   * - 10
     - After the interconnect test the top stops hold patterns with valid set
       and no token or several, so a stray response can reach every client.
     - minor
     - Every test sequence ends with a core reset, and the L2 stop creates
       both tokens at reset.
     - mbist, extest (each ends with a TAP reset and a core reset, then checked
       functional traffic)
   * - 11
     - Memory BIST and the interconnect test run from the TAP with test_mode
       low, but were timed only with it high.
     - minor
     - Their enables come from the TAP instructions, and the mbist and extest
       modes are closed with test_mode low.
     - mbist, extest (both from the TAP with test_mode low), sign-off timing in
       the mbist and extest modes (setup and hold met in every mode and
       corner at both levels)
   * - 12
     - The 636 wrapper shift stages per slice were clocked by the test clock
       and left off the scan chains, feeding unknown values into scanned
       stages.
     - minor
     - The wrapper port is sampled in core_clk, so every wrapper and BIST
       register is a scanned core_clk flip-flop. Only the TAP's own
       registers stay off the chains.
     - scan shift simulation through every chain on the routed netlists
       (``make scan-shift-routed``, all 72 chains pass), with the chain
       lengths recorded (slice 820 to 821 flops, top 1,536 to 1,537)
   * - 13
     - The hit latency count left out the client stop's inject cycle.
     - minor
     - The count was redone from the registers on the path. It is now
       9 + h1 + h2, at most 21 cycles, with the inject FIFO head and the ring
       register each counted.
     - latency (every client and slice pair at 9 + h1 + h2, 21 cycles at
       worst)
   * - 14
     - A fill requested before invalidate-all sets its way valid after it, so
       stale data hits later.
     - minor
     - Invalidate-all marks every live MSHR entry stale, and its fill is
       delivered but not installed.
     - merge (invalidate-all while a fill is held at the L2, then the line
       requested again after the reply, which must get the new contents)
   * - 15
     - The slice's input side needs about 325 ps against 250 ps, while the
       band wire needs about 200 ps against 450 ps.
     - minor
     - The hop is split as 250 ps out, 300 ps wire, 350 ps in, 128 ps skew
       and OCV, and 50 ps margin.
     - flat timing of every hop at placement, where all 26 hops meet with a
       worst slack of 190 ps on ideal clocks (runs r07 and r09), sign-off
       timing of the slice's ring ports (setup +7.0 ps, worst path from
       ring_ccw_in_flit[148]), and flat timing of the routed netlists with
       the clock tree (``make flat-timing-routed``, all 24 hops meet with at
       least 166.7 ps of setup slack at SS and 38.3 ps of hold slack at FF)

Second review
=============

A second review of the revised plan found the six cases below. Each held for
the plan, and the specification now carries its fix. The status is that of the
RTL as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 12 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Test or run
   * - 1
     - With the ring busy, a way made valid by a fill can be chosen and
       refilled before its delayed read-back, which then sends the new line
       under the old line's tags. A hit still being read has the same
       exposure.
     - serious
     - A way is barred from victim choice until every accepted hit read and
       read-back of it has left the data macro, also after invalidate-all.
     - fixed (barred ways)
     - refill (the read-back held behind a full response injector, with a
       miss to the same set at ten delays), merge, pipeline model (passes).
       Both models fail without barred ways.
   * - 2
     - A request made after invalidate-all merges into an older miss whose
       fill is still on its way, and receives the line as it was before.
     - serious
     - A request that matches a stale entry does not merge. It is requeued
       until the entry is freed and then misses again.
     - fixed (stale entries never merge)
     - merge (a request after the invalidation's reply gets the new contents
       and makes a new L2 request), pipeline model (passes, and fails when a
       stale entry may merge)
   * - 3
     - Slices that each synchronize wrck can resolve one edge in different
       cycles, so neighbours shift one cycle apart and a bit is lost on the
       wrapper serial path.
     - serious
     - The wrapper port is synchronized once in the top, and its strobes,
       levels and wsi reach all slices through pipelines of equal depth.
     - fixed (one synchronizer at the top)
     - mbist and extest show the serial path working, but a zero-delay
       simulation cannot show the failure. Equal arrival at the slices rests
       on the pipelines' last stages being timed as core_clk paths, so the
       per-slice skew is covered by sign-off timing with the clock tree
       (met in every mode and corner at both levels) and the single crossing
       by the clock-domain crossing check (passed at the slice in r18 and at
       the top in r16, a run of selected checks).
   * - 4
     - After a register ring reset alone, a reply still waiting on a busy ring
       matches the reset sequence bit and is taken as the answer to the next
       access.
     - serious
     - The core side keeps its outstanding flag and sequence bit through a
       register ring reset, and sends no new access until the old reply has
       been discarded.
     - fixed
     - reset (three register ring resets, each with a read delayed by
       traffic and a new read in the first cycle after, which must get its
       own data)
   * - 5
     - At an MSHR depth of 24, four request credits per client allow only 16
       requests at a slice, so eight entries per slice can never be live.
     - serious
     - Request credits follow the depth, max(4, ceil(depth / 4)), and the
       request queue holds that many per client.
     - fixed by design. At the chosen depth of 8 the credits are 4.
     - mshr (MISS_COUNT reaches the depth with every entry live), registers
       (SLICE_INFO)
   * - 6
     - A miss refused for lack of a way returns to the tail, and misses of
       other clients to its set can take every freed way first, so it may
       never be served.
     - serious
     - Refused misses wait in a list in the order of their first refusal, and
       only the oldest may allocate what it needs. Hits and merges go on. The
       pipeline model showed that a single reservation was not enough.
     - fixed (refused-miss list)
     - mshr (a miss among three clients' streams of misses to one set is
       served before those streams end)

Review of the 1.0 GHz grade
===========================

One review of the plan for the 1.0 GHz grade worked its budgets at 1.0 ns
and found the four faults below. The numbers continue those of the first
review. Grade runs are named in the runs table: r23 is release 1.1's layout
timed at 1.0 ns, r25 the 900 MHz build of this RTL with the trunk, and r26
the grade's own build.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 12 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Test or run
   * - 16
     - l2_req_ready forms the request register's load, the miss queue's pop
       and the credit counters' updates. At 1.0 GHz the L2 port leaves
       357 ps inside the top, and the path to ``credit_due_q`` missed by
       79 ps in r23.
     - serious
     - Each register that l2_req_ready steers computes its next value for
       both values of l2_req_ready, which selects at the D pin. The two
       values are kept as wires, because synthesis otherwise folded them
       back behind l2_req_ready (a synthesis of the L2 stop alone at 1.0 ns
       gave -94 ps without the keep, -7.6 ps with it, before buffering).
     - fixed
     - l2-request-ready (about 1,100 misses with l2_req_ready random,
       toggling, held low and held high: order, steady payload, one credit
       per request); the testbench's miss request latency (22 cycles, as
       before); the grade's top sign-off timing (func and capture), r26.
   * - 17
     - A trunk along the strip runs on M6, at about 0.4 ps/um repeated, so
       the farthest slice pin (about 690 um) is reached in about 280 ps. A
       latency target for the top's registers below the slices' would clock
       the stops before the slices' registers and break the hop from S5 to
       C2.
     - serious
     - The trunk's targets are balance: slice clock pins within 10 ps of
       one another, and each top stop's ring registers within 10 ps of the
       mean register arrival of the slices beside it. The trunk runs on M6.
     - fixed at 900 MHz (r25: slice pins within 9.1 ps, stops within
       8.0 ps); missed in the grade's layout (r26: slice pins 12.3 ps
       apart, stops within 9.3 ps); a trim of the early pair, studied
       outside the flow, reached 6.9 ps and is not landed
     - clock-balance and clock-balance-fails on sign-off's parasitics;
       trunk-report for the arrivals down the trunk; sign-off's clock
       figures at the top; flat timing of every hop, r24 (900 MHz), r25
       and r26, all 24 met.
   * - 18
     - The earlier split gave the slice's ring outputs 240 ps and the band
       280 ps with no share for a top stop's decode and select. S5 to C2
       used 172 ps in the slice and 760 ps in the top, so a slice output of
       240 ps would need 1,000 ps against 967 ps while the slice's own
       sign-off passed.
     - serious
     - The slice's ring outputs are held to 180 ps and its inputs to 330 ps.
       The top's part is given by kind of hop: 340 ps between slices,
       670 ps into a top stop and 520 ps out of one, with 90 ps of skew and
       OCV and 27 ps of margin.
     - fixed (constraints of the grade)
     - the grade's slice sign-off timing (port budgets), r26; flat timing
       of all 24 hops at 1.0 ns, r23 and r26 (worst +136.4 ps in r26).
       ``make hops GRADE=1ghz`` times the placement with ideal clocks and
       budgets by kind; on r26 it left 3 hops under the 117 ps share (S1
       to S3 at -4.7 ps, its band wire estimated at 595 ps before repair),
       which the routed flat timing meets by +186.4 ps.
   * - 19
     - A further stage in front of the fill port register moves the link
       check one cycle later: a beat that arrives in the cycle before the
       link rises enters the buffer, and the L2 holds nine credits for
       eight places.
     - serious
     - The fill port register (``fill_entry_q``) loads every cycle, and
       ``fill_valid_q`` keeps the link check. No stage is added.
     - fixed
     - l2-fill-link (beats in the last cycle with l2_link_ready low and
       during reset are dropped, no ninth credit, a beat in the first cycle
       of the link is taken); l2-fill-link-fails (the two-stage form in
       tests/cases fails the run with nine credits); the grade's top
       sign-off timing, r26.

Review of the L2 port change
============================

The change to the L2 stop for findings 16 and 19 was reviewed by reading,
against the statement of work, the specification and the interface, by a
reviewer who had neither the plan nor the earlier reviews. The reviewer
worked the request, credit and fill cases through the old and new RTL and
found every next-value expression equal to the old one for both values of
l2_req_ready. The six findings:

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 12 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Status
     - Test or run
   * - 1
     - The specification's section Clock gates still gave the fill and
       request port registers enables that follow the L2 inputs.
     - minor
     - The section names the both-value selects and the fill port register
       that loads every cycle.
     - fixed
     - reading the section against the RTL
   * - 2
     - The specification had no 1.0 GHz grade, and gave no budget inside
       the L2 port at either period.
     - minor
     - Section Speed grade of 1.0 GHz, with the ports' inside budgets.
     - fixed
     - reading; the grade's timing runs r23 and r26
   * - 3
     - Section Resets said that every flip-flop has a synchronous reset,
       which the fill port register, the miss queue and the fill buffer
       entries do not.
     - minor
     - The sentence covers control and state flip-flops and names the data
       banks without reset. The interface says that the fill payload is
       ignored while l2_fill_valid is low.
     - fixed
     - xcheck-netlist (13 control outputs known after reset in four-state
       runs); it does not drive X on the fill payload.
   * - 4
     - An unknown l2_req_ready in a cycle with a held request now makes
       l2_req_valid and one credit counter unknown in four-state
       simulation, where the old enable held them.
     - note
     - The interface requires l2_req_ready to be known while l2_req_valid
       is high. No RTL change.
     - documented
     - none; a protocol requirement on the L2
   * - 5
     - The gain needs synthesis to keep the two next values apart, and the
       fill data inputs now reach D pins with no multiplexer, which may
       need more hold cells at FF.
     - note
     - The prepared values are kept as wires (finding 16).
     - fixed
     - the top's sign-off timing of r25 and r26 (setup from l2_req_ready,
       hold on the fill inputs); ``make hold-buffers``
   * - 6
     - The new wait terms (request held while l2_req_ready is low) need runs
       that exercise them.
     - note
     - l2-request-ready holds l2_req_ready low for several cycles with
       misses queued and with the queue empty, and has a phase with single
       misses.
     - fixed
     - l2-request-ready (six hand-made mutants of the new terms, tried by
       hand and not committed, were caught)

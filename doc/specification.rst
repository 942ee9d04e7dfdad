=========================
Ischia-TL15 Specification
=========================

.. sectnum::

Design
======

Ischia-TL15 is the 128 KB texture L1.5 cache of one GPU shader cluster. The GPU
has twelve clusters, and each carries one Ischia-TL15. The cache serves the
cluster's four texture units (the clients) from eight address-interleaved
slices joined by a bidirectional ring, and it sends misses to the L2 through one
port at its east end. It is built in ASAP7 for 900 MHz at the SS corner
(0.63 V, 100 C, 5% OCV), and hold is also closed at the FF corner.

A client sends a 40-bit byte address with an 8-bit ID and gets the 64-byte line
back as four 128-bit beats, each carrying the ID and its beat number. A slice
returns one beat per cycle and each client sinks one beat per cycle, so the
four clients together take four beats per cycle. The all-clients hit workload
must sustain at least 3.8 beats per cycle. In that workload every client sends
hits at full rate and walks its lines so that at every step the four clients
address four different slices. No figure is promised for hits spread at random
over the slices, which the four request credits of each client at each slice
and the wait at the head of a client port hold back. Configuration comes over a
daisy-chained register ring on its own clock, and test access is through an
IEEE 1149.1 TAP.

The design has two levels, shown in the table below with the estimated cell
counts and those of release 1.1 (run r22), the slice at an MSHR depth of 8.
Counts leave out taps, fill and decap cells, and the top's leave out the
slices.

=======  ============  ======  ========  ======  ======  ==========================================
Level    Module        Copies  Estimate  Placed  Routed  Macros
=======  ============  ======  ========  ======  ======  ==========================================
slice    ischia_slice  8       25,000    23,942  25,226  4 fakeram_256x128 (data), 4 fakeram7_64x28 (tag)
top      ischia_tl15   1       16,000    45,449  48,356  none of its own
=======  ============  ======  ========  ======  ======  ==========================================

The slice is a hardened partition, placed as u_slice0 to u_slice7. Slices are
numbered by position from west to east, and clients the same way along the
north edge. The statement of work puts the whole block at about 216,000 cells
and 64 macros. As placed in run r22 it holds 236,985 cells (routed 250,164),
for the reasons given in `MSHR depth`_ and `Cells by unit`_.


Clocks, resets and modes
========================

Clocks
------

The block has three clocks, asynchronous to one another, listed below. Setup
uncertainty is 33 ps and hold uncertainty 8 ps on every clock.

========  ========  ==========  ===============================================
Clock     Period    Shift mode  Contents
========  ========  ==========  ===============================================
core_clk  1.111 ns  10 ns       cache and ring, reset and strobe pipelines, wrapper and BIST registers
cfg_clk   5.0 ns    10 ns       configuration node and its side of the bridge
tck       20 ns     20 ns       TAP controller, instruction, bypass and identification registers
========  ========  ==========  ===============================================

A slice has only core_clk. The TAP's wrapper port crosses into core_clk once, in
the top, as described in `IEEE 1500 wrapper and interconnect test`_.

Timing is signed off at the periods above, and core_clk may also run slower,
within the least ratio that the configuration bridge needs. A register ring
reset clears the bridge's request fields one cfg_clk cycle after a request can
rise, while the core side loads them up to three core_clk cycles after the
rise (two synchronizer stages and the load). Three core_clk periods and the
load's setup time must therefore fit in one cfg_clk period, so in functional
mode core_clk must run at least 3.2 times as fast as cfg_clk, or 640 MHz with
cfg_clk at 200 MHz.
The same ratio keeps the acknowledge of a reply taken just after a register
ring reset from still being high when the node raises its next request. Test
access asks for at least 12 core_clk cycles per TCK period, which allows
600 MHz at a 20 ns TCK, and both rules apply.

cfg_clk may stop while core_clk runs. Traffic is then served, and an access in
flight completes when cfg_clk runs again. A core reset needs both clocks
running, because the configuration side must see it.

Top clock trunk
---------------

The top's clock tree stage builds core_clk's trunk by script
(flow/top/trunk.tcl) in both grades. Release 1.1 clocked the top with the
router's own tree, which ``make TOP_TRUNK=0`` still builds. core_clk enters at the middle of the north edge,
where a receiver takes it off the port's weak driver. The root buffer sits at
the middle of the eight slice clock pins, 29 um west of the port, so that
every branch below it is the mirror of its neighbour. The trunk runs along
the band 16 um above the slices' top edge, clear of the band's lowest 4 um,
where the slices' ring pins escape and M6 is the most crowded. It branches
into two, four and then eight taps, one tap above each slice's core_clk pin.
The levels are listed below.

=============  =====  =====================  ========================================
Level          Count  Cell                   Wire to the next level
=============  =====  =====================  ========================================
receiver       1      BUFx16f_ASAP7_75t_SL   39 um to the root
root           1      BUFx16f_ASAP7_75t_SL   365 um, one repeater at its middle
half           2      BUFx16f_ASAP7_75t_SL   183 um to each pair
pair           4      BUFx16f_ASAP7_75t_SL   94 um to each tap
tap            8      BUFx16f_ASAP7_75t_SL   16 um down to the slice pin
=============  =====  =====================  ========================================

The trunk's horizontal wires are routed on M6 with M7 for jogs, at double
spacing, so that every branch sees the same neighbours. A tap drives its
slice pin alone. Beside it, a leaf buffer on the same pair net roots the tree
of the top registers that lie nearest that tap, which the router's tree
builder makes. Each leaf tree is then padded with buffers until its mean
register arrival lies as far behind its slice pin as the slice's own mean
register arrival at SS in the grade's slice sign-off run: 194.4 ps at 900 MHz
and 191.7 ps at 1.0 GHz (runs r27 and r28). The slices' registers and the top
stops' ring registers are then clocked together.

The targets are checked at SS by ``make clock-balance`` on the clock tree
stage or the routed layout: the eight slice pins within 10 ps of one another,
and the mean arrival of each top stop's ring registers within 10 ps of the
mean register arrival of the slices next to it in ring order (slice pin plus
the slice's mean arrival, read from its last sign-off run). ``make
clock-balance-fails`` shows the check refusing a tap held
back by two extra buffers.

Resets
------

Each clock has its own active-low reset (core_rst_n, cfg_rst_n, trst_n). Every
control and state flip-flop on core_clk and cfg_clk has a synchronous reset.
Data banks that are read only under a valid bit have none, such as the L2
stop's miss queue entries, fill buffer entries and fill port register.
core_rst_n is
synchronized in two stages at the top and then passes a three-stage register
pipeline of equal depth to every stop, and it enters each slice as the
synchronous input core_rst_n. All stops therefore leave reset in the same
cycle. trst_n resets the TAP asynchronously.

cfg_rst_n may be asserted asynchronously. The configuration node enters reset
through a two-stage synchronizer, and the pin's fall reaches nothing else. The
node leaves reset in the cfg_clk cycle in which the pin rises, so that a frame
in the first cycle after the reset is taken. The ring master must therefore
release cfg_rst_n from its own cfg_clk register, and the pin is timed like
cfg_in (2.0 ns) for its release only.

The first cfg_clk edge to see the pin low starts the synchronizer, and the
node is reset from the second edge after it. Until then the node works as
before: each frame on cfg_in is taken, answered or passed on whole, and cfg_out
carries frames and a waiting reply as usual, for at most two cycles after the
fall, or three when the synchronizer resolves the fall one edge late. From the
reset until the pin rises, cfg_out is not valid and frames on cfg_in are
dropped.

core_rst_n must stay low for at least 16 core_clk cycles and three cfg_clk
cycles with both clocks running, so that the configuration side sees it.
cfg_rst_n must stay low for at least four cfg_clk cycles with core_clk running,
which covers the synchronizer and one reset edge. The wrappers are reset
through wrstn, which the TAP holds low in Test-Logic-Reset and which crosses
into core_clk, so core_clk must run for at least ten cycles while the TAP is in
Test-Logic-Reset after power up.

No port accepts a transfer while the logic behind it is in reset. A core reset
drops every request in flight, so the texture units must be reset with it. The
L2 is not reset with the core, and it follows l2_link_ready instead. Every test
sequence ends with a core reset, which clears stray flits and recreates the two
ring tokens. What a reset of one domain alone does is given in
`Reset of one clock domain`_.

Modes
-----

The five timing modes below are used by name in the limits, the constraints
and the flow.

=======  =======  =========  ========  =========================================
Mode     scan_en  test_mode  core_clk  Paths closed
=======  =======  =========  ========  =========================================
func     0        0          1.111 ns  every functional path
shift    1        1          10 ns     scan chains and lockup latches (cfg_clk also 10 ns)
capture  0        1          1.111 ns  launch-off-capture at speed, clock gates forced on
mbist    0        0          1.111 ns  BIST controller to the macro pins and back
extest   0        0          1.111 ns  wrapper update to wrapper capture on every inter-partition link
=======  =======  =========  ========  =========================================

Memory BIST and the interconnect test are enabled by the TAP's instructions, so
test_mode stays low in both. The instruction codes and the data register
layouts are given in the Ischia-TL15 Interface, section Test access, and the
steps of every test mode in `Test-mode setup sequence`_.


Ring
====

Stops and order
---------------

The ring has thirteen stops (eight slices, four client stops and the L2 stop).
In headers, slice s is stop s, client k is stop 8 + k and the L2 stop is
stop 12. Each direction (cw, ccw) moves one slot per hop per cycle. A hop is
one cycle from the ring register of one stop, through the next stop's bypass
mux and wrapper cell, to the ring register of the next stop.

The ring is folded. Stops laid in ring order along the strip would need a
wrap-around link of about 1.3 mm, which takes most of the period at the slow
corner. Instead the clockwise ring runs west from the L2 stop through the odd
slices and back east through the even slices, so that no hop spans more than
two slice pitches (334 um). The clockwise order is:

  L2, S7, S5, C2, S3, S1, C0, S0, S2, C1, S4, S6, C3, and back to L2.

The clients are spread evenly around the ring. With shortest-path routing and
every client sinking one beat per cycle, the busiest link carries 0.81 flits
per cycle. With the four clients side by side in ring order it would need
2.25, so that order is excluded.

Traffic takes the shorter way round, and with thirteen stops there is never a
tie. The table below gives the hops h between each client and slice, the same
in both directions of travel.

======  ==  ==  ==  ==  ==  ==  ==  ==
Client  S0  S1  S2  S3  S4  S5  S6  S7
======  ==  ==  ==  ==  ==  ==  ==  ==
C0      1   1   2   2   4   4   5   5
C1      2   4   1   5   1   6   2   5
C2      4   2   5   1   6   1   5   2
C3      5   6   4   5   2   3   1   2
======  ==  ==  ==  ==  ==  ==  ==  ==

Links and headers
-----------------

A link is 159 bits: valid, a 152-bit flit (header in bits 151 to 128, data in
bits 127 to 0) and a 6-bit token field. The header formats follow. Bit numbers
are within the 24-bit header, whose bits 23 and 22 give the class. Unused header
and data bits are sent as 0.

=================  =================  ===========  ===============================
Class              Field              Header bits  Notes
=================  =================  ===========  ===============================
request (0)        destination stop   21:18        byte address in data 39:0
request (0)        source client      17:16
request (0)        client tag         15:12
response (1)       client mask        21:18        one beat in data 127:0
response (1)       beat               17:16
response (1)       tag of client k    4k+3:4k
L2 (2)             kind               21:20        0 miss request, 1 fill, 2 credit
L2 (2)             slice              19:17
L2 (2)             MSHR index         16:12
L2 (2)             beat               11:10        fills only
L2 (2)             destination stop   9:6          line address in data 33:0 (miss request), beat in data 127:0 (fill)
configuration (3)  reply              21           0 access, 1 reply
configuration (3)  destination stop   20:17
configuration (3)  write              16
configuration (3)  sequence           15
configuration (3)  error              14           register address in data 43:32, data in 31:0
=================  =================  ===========  ===============================

The token field holds present (bit 5), reserved (bit 4) and the owner stop
(bits 3 to 0).

Credits
-------

A stop always forwards a passing flit, and it injects from its two-entry inject
FIFO only into an empty slot. Every flit other than a response is sent only
against a credit, so its destination can always take it off the ring. The
credits are listed below.

================  =============  =============================================
Flit              Route          Credit
================  =============  =============================================
request           client, slice  REQ_CREDITS per client at each slice, freed when the response's fourth beat has left the client port
miss request      slice, L2      two per slice, returned by an L2 credit flit when the request leaves on l2_req
fill              L2, slice      none, always taken by the owning slice
L2 credit         L2, slice      none, always taken
config access     L2, slice      one access outstanding in the whole block
config reply      slice, L2      none, covered by the access
response          slice, client  none, see `Responses`_
================  =============  =============================================

REQ_CREDITS follows the MSHR depth (see `MSHR depth`_), and the slice's request
queue holds REQ_CREDITS requests per client. The L2 stop injects all fills for
one slice in one direction, so a slice receives at most one fill beat per
cycle.

Tokens
------

Each direction carries exactly one token, which the L2 stop creates at a core
reset. A stop whose inject FIFO head has waited STARVE_LIMIT (32) cycles marks
the token reserved with its own stop number when the token passes present and
unreserved. Once the slot that carries a reserved token is empty, no other stop
injects into it. When the slot reaches its owner empty, the owner may inject,
and the reservation is cleared in either case. A reservation is therefore
never left behind by a stop that has meanwhile injected elsewhere.

Responses
---------

A response to one client travels the shorter way to it. A multicast travels the
direction that reaches its last client in fewer hops, clockwise on a tie. All four
beats of one response take the same direction.

A client stop takes a beat whose mask bit is its own when its six-beat eject
buffer has room for two beats (one from each direction). It then clears its
bit, and the slot is freed when the mask is empty. A stop without room leaves
its bit set, and the flit comes round again. Beats therefore reach a client in
any order, and each carries its beat number. Responses always drain, because
the client's response port has no ready.

The eject buffer holds six beats rather than four because a refused beat stays
on the ring for a whole turn and takes slots from other traffic. With four
beats the all-clients hit workload reached 3.757 beats per cycle, and with six
it reaches 3.953 (workload run).


Slice
=====

Units
-----

A slice is one ring stop with its part of the cache. Its units are listed
below.

======================  ======================================================
Unit                    Function
======================  ======================================================
ring stop               both directions' ring registers, bypass and inject muxes, eject decode, token logic
request queue           requests ejected from either direction and requeued misses, in arrival order
tag pipeline            reads four tag macros, compares in the read cycle, picks the hit way or a victim
way state               valid and pending bit of each way of each set, in reset flip-flops
MSHR file               MSHR_DEPTH address-matched entries, each with a client mask, one tag per client, a closed mark and a stale mark
L2 interface            sends miss requests to the L2 stop, takes fill beats and writes them to the data macros
data array              four data macros, one per way, one 128-bit beat per cycle
response injector       serves read jobs in order and queues response beats, five per direction
configuration           registers reached by configuration flits
MBIST controller        March C- on the slice's eight macros in parallel
IEEE 1500 wrapper       wrapper cells on every ring port, WIR, WBY and the MBIST data register
======================  ======================================================

The slice's miss requests and fills travel as ring flits, so its ring ports are
also its L2 ports, and the wrapper cells on them cover both.

Address and memories
--------------------

The address is split as shown below. The slice is taken from bits 8 to 6
without a hash, so it needs no place in the tag.

===========  =====  ==========================================
Field        Bits   Use
===========  =====  ==========================================
byte         5:0    byte in the line
slice        8:6    slice and destination stop
set          14:9   set in the slice (64 sets)
tag          39:15  25-bit tag
===========  =====  ==========================================

Each way has one macro of each kind, as listed below.

======  ===============  ============  ===================================
Memory  Macro            Words x bits  Contents
======  ===============  ============  ===================================
tag     fakeram7_64x28   64 x 28       tag in bits 24:0, bits 27:25 spare (0)
data    fakeram_256x128  256 x 128     beat b of set s at word {s, b}
======  ===============  ============  ===================================

The macros hold no state bits, because their contents are unknown after power
up. Each data macro is single-ported, and a fill write has priority over a read
of the same macro, which then waits one cycle.

Lookup and way state
--------------------

The request queue takes up to two ejected requests and one refused miss per
cycle. Arrivals of one cycle enter with the clockwise one first, then the
counter-clockwise one, then the refused miss. The queue holds
4 x REQ_CREDITS requests, and the credits keep it from overflowing.

Each cycle the head of the queue is looked up. The four tag macros are read and
compared in the read cycle, together with the way state held in flip-flops. A
lookup hits when the way is valid, its tag matches and CONTROL.enable is set. A
write of a tag or of way state is forwarded to a lookup of the same set in the
next cycle. A victim's tag write takes the tag macros for one cycle, in which
no lookup starts. A hit reads the four beats of the hit way and sends each as a
response to the one client.

The outcome of every lookup is given below, first match first.

====  ======================================================  ==================================
Row   Lookup                                                  Action
====  ======================================================  ==================================
1     hit, on a way that the oldest listed miss may take      requeue at the tail
2     hit                                                     read the line, respond to one client
3     miss, matching MSHR entry is closed or stale            requeue at the tail
4     miss, matching entry holds a tag of the same client     requeue at the tail
5     miss, matching entry                                    merge (add the client's bit and tag)
6     miss, not the oldest listed, needs the oldest's need    requeue at the tail, join the list
7     miss, a free entry and an eligible victim way           allocate
8     miss, no free entry or no eligible victim way           requeue at the tail, join the list
====  ======================================================  ==================================

Requeued requests go back to the tail of the queue, so hits behind them go on.
A request that matches a closed or stale entry (rows 3 and 4) is requeued until
that entry is freed, and then looked up afresh. A requeued request of the same
client as the entry's is therefore served as a hit after the fill. The outcome
is decided in the lookup cycle and takes effect in the next. A merge decided
before its entry closed or turned stale, which would take effect after that, is
requeued instead.

Misses and MSHR allocation
--------------------------

A victim way is eligible when it is not pending, is allowed by WAY_MASK and is
not barred. The lowest-numbered invalid eligible way is taken first. Otherwise
the victim is the first eligible way at or after a round-robin pointer, which
is one pointer for all sets of the slice and advances by one on every
allocation, also when an invalid way was taken. A
miss allocates its victim at once. The victim's tag entry is rewritten with the
new tag, its state becomes pending and not valid, and the way is never chosen
again until its fill is complete. Later requests for the old line miss, and
later requests for the new line merge into its entry while the entry is open.
Miss requests go to the L2 in allocation order, each when an L2 credit is free.

Barred ways
-----------

A way is barred from victim choice while any accepted hit read or fill
read-back of that set and way has not yet left the data macro. Without this
bar a way could become valid, be chosen again and be refilled before its first
line had been read out, and clients would get another line's data under their
own tags. Invalidate-all keeps the bar. Hits that the oldest refused miss
would wait on are held back, as described under Refused misses, so the bar on
a way that a miss needs always ends.

Refused misses
--------------

Refused misses are served in the order of their first refusal. A miss refused
for lack of an eligible way or a free MSHR entry joins a list of up
to 4 x REQ_CREDITS misses, which records its client and client tag, its set,
and whether it needs a way in that set or an MSHR entry. Only the oldest listed
miss may allocate what it needs. Any other miss that needs that resource is
refused, joins the list if it is not listed, and is recorded as needing what it
was denied. A later refusal adds to a listed miss's needs, which it keeps until
it leaves the list, so the oldest cannot give up an entry while it waits for a
way, or a way while it waits for an entry. A miss leaves the list when it hits,
merges or allocates, or when it is requeued for another reason (rows 3 and 4).

While the oldest listed miss needs a way, a lookup of any other request that
hits a way of that miss's set which WAY_MASK allows is requeued instead of
served (row 1), until that miss has allocated. The hit reads already accepted
then leave the data macro and the bar on the way ends, so a stream of hits
cannot keep the way barred. Once it is the oldest, such a miss waits only for
the reads already queued in the response injector (at most 4 x REQ_CREDITS
jobs) and one more trip through the request queue. A held request that is listed keeps its place and
is recorded as needing a way, and one that is not listed does not join the
list. Merges, and hits to other sets or to ways that the miss may not take, go
on.

The list is written from the decision stage. Each lookup applies the change
made by the request right ahead of it, so every lookup sees the list as it
stands after all earlier decisions. The pipeline model showed that a single
reservation for the first refused miss does not bound the wait, because each
release goes to whichever miss is refused next. With the list, a miss in the
model's case is overtaken exactly as many times as there are misses listed
ahead of it. Only the oldest miss holds a resource, so with traffic to several
sets a listed miss can be overtaken in its own set while the oldest waits on
another set. It still moves up the list and cannot starve.

Fill and read-back
------------------

Fill beats arrive as L2 fill flits in any order and are always taken. Each beat
is written to the victim way at word {set, beat}. The MSHR entry closes at the
clock edge that writes its fourth beat, and in the next cycle the read-back
takes the entry's client mask and tags and the way state is written. The way
becomes valid and pending clears, unless the entry is stale or CONTROL.enable
is 0, in which case the way ends neither valid nor pending. The line is then
read back and sent once, as one multicast response per beat carrying the
entry's client mask and tags, so every waiting client receives it in one ring
pass. A request that merged while the entry was open is in the multicast, and
one looked up after the way has become valid hits. The MSHR entry is freed when
its read-back has left the data macro.

Response injector
-----------------

Hits and read-backs queue as read jobs and are served in order, a hit ahead of
a read-back queued in the same cycle. A job starts its first read only when its
direction has room for all four beats, so a started job never stalls. Each
direction of the response injector holds five beats. A fill write has priority
over a read of the same data macro, which then waits one cycle.

The response direction for every client mask and the direction to the L2 stop
are loaded from slice_id while core_rst_n is held low, so slice_id must be
stable during the core reset (it is tied at the top).

Invalidate-all and stale entries
--------------------------------

A write of INVALIDATE with bit 0 set clears every valid bit and marks every
live MSHR entry stale. An entry allocated in the cycle of the invalidation is
not marked, because its L2 request leaves after the invalidation. A lookup in
the same cycle sees the old state, and every later lookup sees the cleared
state. The fill of a stale entry is still delivered to the clients that merged
before the invalidation, but it is not installed, and neither is a fill that
completes in the cycle of the invalidation. A request that matches a
stale entry does not merge. It is requeued until the entry is freed and then
misses again, so a request made after the invalidation never receives the old
line. The reply to the write is sent after the invalidation has taken effect.


Top
===

The top holds the client and L2 stops, the configuration node and the test
controller, listed below.

====================  ========================================================
Unit                  Function
====================  ========================================================
client stop (4)       request register, 16 tags with the texture unit's ID and target slice, REQ_CREDITS per slice, ring stop, six-beat eject buffer, response port
L2 stop               ring stop, miss request queue (two per slice) to l2_req, eight-beat fill buffer, fill and credit injection, creation of both tokens
configuration node    register ring stop (cfg_clk), local registers, bridge to configuration flits at the L2 stop
test controller       IEEE 1149.1 TAP, wrapper port synchronizer, at-speed interconnect test controller
reset and strobes     equal-depth core_clk pipelines for the core reset, the wrapper port and the test strobes
====================  ========================================================

A client stop issues a request when it holds a free tag and a credit for the
target slice. It frees both after the fourth beat of the response has left its
port. The L2 stop sends each fill beat to the slice and MSHR index in its tag,
and pulses l2_fill_credit for each beat that leaves its buffer.


Configuration
=============

Register map
------------

Configuration accesses arrive as frames on the register ring. The frame's
24-bit address selects the node, the target and the register, as below.

=======  ===========================================================
Bits     Use
=======  ===========================================================
23:16    nodes to pass before this one (0 selects this node)
15:12    target (0 to 7 slice, 8 node-local, others answered with an error)
11:0     register byte address
=======  ===========================================================

The registers of each target are listed below. Their fields, reset values and
access are given in the Ischia-TL15 Interface, section Registers.

======  =======  ===========  ================================================
Target  Address  Register     Function
======  =======  ===========  ================================================
slice   0x000    CONTROL      cache enable
slice   0x004    WAY_MASK     ways allowed as victims
slice   0x008    INVALIDATE   invalidate-all
slice   0x00C    HIT_COUNT    hits
slice   0x010    MISS_COUNT   allocations
slice   0x014    MERGE_COUNT  merges
slice   0x018    SLICE_INFO   slice number, MSHR depth, request credits
node    0x000    NODE_ID      identification
node    0x004    SCRATCH      scratch register
node    0x008    NODE_STATUS  core side in reset, access outstanding
======  =======  ===========  ================================================

Bridge
------

The node answers node-local accesses itself in the request's own slot and
sends slice accesses across a bridge to the core side. A slice access taken by
the node leaves its slot empty and is held in the node until the bridge is
free. The request and the reply cross in a four-phase handshake, each level
through a two-stage synchronizer, with the data held stable while it is high.
The core side
puts one configuration flit on the ring at the L2 stop, with a sequence bit that
alternates from one access to the next. The slice answers with a reply flit to
the L2 stop carrying the same sequence bit, and a reply whose bit does not
match is dropped. The node's reply goes out in the first slot that reaches the
node empty.

One access is outstanding at a time, from the cycle the node takes it until
its reply has left the node. Every other request taken meanwhile, node
registers included, is refused at once with error 1. A read of NODE_STATUS is
therefore answered only while no access is outstanding, so its bit 1 reads 0 in
practice. Every reply carries addr[23:16] = 0 and the request's addr[15:0] and
write bit, and its data is 0 for every write and every refusal.


Reset of one clock domain
=========================

A reset of one clock domain alone has the effects listed below. Each reset
reaches the other domains' side of a crossing through a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Cleared
     - Kept, and what follows
   * - core_rst_n
     - Every core_clk register except the wrapper port synchronizer, the
       strobe pipelines to the slices, the interconnect test controller and
       the wrapper and BIST registers: the ring and its tokens (recreated at the L2 stop), queues, MSHRs,
       way state, slice registers, client tags and credits, the L2 queue and
       fill buffer, and the core side of the bridge.
     - The configuration node, the TAP, every wrapper and BIST register, the
       strobe pipelines to the slices and the interconnect test controller,
       which the wrapper reset alone clears, so a wrapper scan across a core
       reset is unaffected. An access outstanding at a slice, and every access made while the core
       side is in reset, is answered with an error. l2_link_ready is low
       during the reset and for one cycle after it.
   * - cfg_rst_n
     - The configuration node, SCRATCH, the cfg_clk side of the bridge and
       any access or reply held in the node. An access whose reply has not
       left the node when the node is reset gets no reply, and a write may or
       may not have been performed. No other access is performed.
     - The core side's outstanding flag and sequence bit. A reply still on
       the ring is discarded when it arrives. The first slice access after
       the reset is held in the node until then, and then gets its own
       reply.
   * - trst_n
     - The TAP controller (Test-Logic-Reset, instruction IDCODE). While the
       TAP is in Test-Logic-Reset, wrstn holds every wrapper in WBYPASS with
       its update stages at 0, and BIST stays idle.
     - All core_clk and cfg_clk state. Functional traffic is not disturbed
       unless a test was running, and the closing core reset then clears it.

Frames that arrive at the node while it is in reset are dropped, so the ring
master must hold the register ring idle while cfg_rst_n is low.


Scan
====

Every flip-flop on core_clk and cfg_clk is on a scan chain, the wrapper and
BIST registers included. Only the TAP's own registers on tck are left off the
chains, and they are tested through the TAP. Functional clock gates sit behind
a wrapper around the ASAP7 ICG cell (ischia_clock_gate), whose test enable is
test_mode. test_mode is high in the shift and capture modes, so every gate is
open while the chains shift and in an at-speed capture; it is low in the
func, mbist and extest modes, where memory BIST and the interconnect test run
with the gates working.

Clock gates
-----------

A register bank that loads under one shared enable sits behind a gate when
the enable comes from registers through a few gates, early enough for the
gate, which the tree clocks one or two buffer levels ahead of its bank. A
bank with a synchronous reset has the reset in its enable, so that it still
clears in the first cycle of reset. Banks of fewer than eight flops keep
their hold multiplexers. The RTL instantiates ICGx1 in every gate; the
layout's clock tree stage gives a gate whose bank arrives 3 ps or more after
the mean register at SS an ICGx2, and one 8 ps or more late an ICGx3 (17 of
the slice's 73 gates in release 1.1).

=======================  ===================================  =====  ===================================================
Unit                     Bank (gates)                         Flops  Enable
=======================  ===================================  =====  ===================================================
ring_stop (every stop)   inject FIFO entries (4)              608    push at the entry's slot, or reset
slice_request_queue      entries (16)                         592    any arrival within three entries of the tail
slice_tag_pipeline       lookup request, decision stage (2)   100    issue; lookup valid
slice_mshr               line and client fields (16)          424    allocate or merge at the entry
slice_l2_interface       next miss (1)                        34     load
slice_response_injector  jobs (16), beat buffers (10)         2,028  hit or fill into the slot; push at the tail
slice_config_regs        access, reply (2)                    65     access arrival; reply
slice_wrapper            mode, cells, updates, BIST data (6)  986    wrapper capture, shift and update enables, or wrstn
client_stop (x4)         port, eject entries, response (8)    938    port free; push at the entry; reply valid
l2_stop                  miss queue (16), fill buffer (8)     1,776  arrival at the write slot
cfg_node                 scratch, access, reply (3)           114    write decode, accept, reply, or reset
cfg_bridge_cfg           request fields, reply (2)            81     start, acknowledge, or reset
cfg_bridge_core          flit, acknowledge (2)                185    start, reply take, or reset
=======================  ===================================  =====  ===================================================

Flop counts are for one instance, the slice's before the ring stop's inject
entries (608 more) were gated. Banks of eight or more enabled flops that keep
their multiplexers, and why:

- The ring stop's eject registers and the ring link registers: their enable
  is decoded from the incoming link, which arrives at 728 ps of the 1,111 ps
  hop, and the link registers lie on the hop path.
- The slice's hit, miss and merge counters, the response injector's direction
  and beat header registers, the MSHR's done fields, the BIST sequencer and
  status, and the refused-miss list: reset or a late decode sits in the enable
  (slack at the gate from synthesis 3 to 244 ps, against the 150 to 250 ps by
  which the gate's clock leads its bank).
- The client stops' tag registers: their enable follows the issue decision on
  the top's worst path.
- The L2 stop's request port register, miss queue read pointer and count,
  and the credits owed to the slices: l2_req_ready arrives at 610 ps, so each
  of these registers computes its next value for both values of l2_req_ready,
  which selects one of the two at the D pin.
- The L2 stop's fill port register and the configuration node's output
  registers load every cycle. A fill beat counts only with fill_valid_q, which
  takes l2_fill_valid and the link check in the same cycle.

Each slice has eight chains and the top eight more (scan_in and scan_out bits
7 to 0 for the top, 8k+15 to 8k+8 for slice k). Chains are ordered by placement
after the first global placement and balanced so that no chain is more than 5%
longer than the shortest at its level. A lockup latch sits wherever a chain
crosses from one clock to another and at the end of every slice chain.


Memory BIST
===========

Each slice's controller runs March C- on its four data and four tag macros in
parallel, clocked by core_clk. The elements are up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0) and up(r0), with every word written all zeros or all
ones. That is ten operations per word, so the 256-word data macros take
2,560 core_clk cycles plus a few for the read pipeline, and the 64-word tag
macros finish earlier. The sequence's wait of 200 TCK cycles (3,600 core_clk
cycles) covers this.

While busy, the controller owns the macro pins and the functional pipeline
starts no macro access. Functional traffic during BIST gives undefined results.
BIST leaves the macros' contents changed while the way state still marks lines
valid, which is one reason every test sequence ends with a core reset. The
controller is reset by wrstn, not by the core reset.


IEEE 1500 wrapper and interconnect test
=======================================

Each slice's 636 ring pins carry wrapper cells clocked by core_clk. Input cells
observe their pins. Output cells have a shift stage, an update stage and a mux,
and while the WIR holds WS_EXTEST they drive the output pin from the update
stage. The slice's functional logic still sees its ring inputs during the test,
so its state is undefined until the closing core reset.

The TAP's wrapper port (a wrck toggle and the levels) is synchronized once, in
the top, into core_clk. Each toggle becomes a one-cycle strobe that reaches
every slice, with the levels and S0's wsi, through pipelines of equal depth. All
slices therefore shift, capture and update in the same core_clk cycle, and no
bit is lost between neighbours. An operation takes effect about ten core_clk
cycles after the falling TCK edge that issues it, and wso must have settled
before the next falling edge loads tdo. That is why core_clk must give at least
12 cycles per TCK period during test access.

The at-speed interconnect test controller follows "At-speed Interconnect Test
Controller for SoC with Multiple System Clocks and Heterogeneous Cores",
sections IV.1 to IV.3, with one capture strobe per slice input instead of one
per system clock. On XTEST's Update-DR, after synchronization into core_clk,
it issues one xtest_update strobe to all slices in cycle U, and
xtest_capture_cw and xtest_capture_ccw to slice s in cycle U plus the delay
below. The client and L2 stops have no wrapper cells. During XTEST they pass
all 159 link bits through their ring registers without eject or inject, so a
link through one of them is captured one cycle later for each stop. The
passthrough level reaches each top stop through its own pipeline, of the same
depth as the strobe pipelines to the slices. Every hop
is still one cycle from launch to capture at its own flip-flops.

The capture delays follow from the ring order and are listed below.

=====  ====================  ========  ======================  =========
Slice  Clockwise input from  Delay cw  Counter-clockwise from  Delay ccw
=====  ====================  ========  ======================  =========
S0     S1 through C0         2         S2                      1
S1     S3                    1         S0 through C0           2
S2     S0                    1         S4 through C1           2
S3     S5 through C2         2         S1                      1
S4     S2 through C1         2         S6                      1
S5     S7                    1         S3 through C2           2
S6     S4                    1         S7 through L2 and C3    3
S7     S6 through C3 and L2  3         S5                      1
=====  ====================  ========  ======================  =========

The sixteen captures cover all 24 inter-partition links, sixteen of which touch
a top stop. The two links between C3 and the L2 stop are tested on the way.


Test-mode setup sequence
========================

The steps that put the block into each test mode and back are handed off as
the Ischia-TL15 Test-Mode Setup Sequence, a text file with one step a line
(pin levels, clock periods, TAP scans with their expected values,
Run-Test/Idle counts and polls). It has four parts: scan shift and capture,
memory BIST, the interconnect test and the return to function. The routed
netlist simulations play the memory BIST, interconnect test and return to
function parts from that file, and the scan shift simulations take their pin
levels and shift clock from its scan part.

Each part starts in functional operation or after power up and ends in
functional operation. The texture units are idle throughout a test part, and
the L2 follows l2_link_ready. The pins and clocks of each part are listed
below.

========  =========  ============  =======================  =====================  =======  ==========================
Part      test_mode  scan_en       core_clk                 cfg_clk                tck      Resets
========  =========  ============  =======================  =====================  =======  ==========================
scan      1          1, capture 0  10 ns, capture 1.111 ns  10 ns, capture 5.0 ns  stopped  all three low
mbist     0          0             1.111 ns                 5.0 ns                 20 ns    high until the exit
extest    0          0             1.111 ns                 5.0 ns                 20 ns    high until the exit
function  0          0             1.111 ns                 5.0 ns                 20 ns    all three, core_rst_n last
========  =========  ============  =======================  =====================  =======  ==========================

TAP steps follow these rules:

* A TAP reset is five TCK cycles with TMS high and then one with TMS low, so
  that the TAP waits in Run-Test/Idle. It returns every wrapper to WBYPASS.
* Every instruction and data register scan starts and ends in Run-Test/Idle
  and passes through Capture, Shift, Exit1 and Update without Pause. Each
  instruction scan must read 0101.
* A wrapper instruction is set by WIR_SCAN in all eight slices in one scan of
  25 bits. The first bit shifted in ends in S7's WIR bit 0.
* core_clk must give at least 12 cycles per TCK period while the wrappers are
  accessed.

Memory BIST loads WS_MBIST into every WIR and starts all eight controllers in
the same core_clk cycle with one WDR_SCAN scan of 81 bits that sets bit 0 of
each MBIST data register.
After at least 200 TCK cycles in Run-Test/Idle a second scan shifts zeros in,
so that its Update-DR starts nothing, and every slice must read done 1, busy 0
and all fail flags 0. The first scan must read zeros, because a TAP reset
clears the status.

The interconnect test loads WS_EXTEST into every WIR and then XTEST. Each
XTEST scan of 5,089 bits puts a pattern into every output cell and its
complement into every input cell, and its Update-DR launches the pattern and
captures it at speed. The next scan shifts the captures out, so every cell
must read the pattern and a capture that did not happen is seen. A sixth scan
reads the last pattern's captures. The patterns are all zeros, all ones, all
zeros, then alternating ones from bit 0 and alternating ones from bit 1 of
each link (cell 0 of each group of 159). Every wire therefore rises and falls
at speed, and every pair of neighbouring bits is once driven apart.

Memory BIST and the interconnect test end with a TAP reset, then a core reset
of at least 16 core_clk cycles, after which l2_link_ready must rise within ten
core_clk cycles. The TAP reset comes first, so that the wrappers stop driving
the ring before the core reset recreates the tokens.

Scan holds the TAP in Test-Logic-Reset with trst_n low and tck stopped, and
holds core_rst_n and cfg_rst_n low. The tester runs core_clk and cfg_clk as
one 10 ns clock while shifting, for as many cycles as the longest chain in the
chain definitions. A capture pulses core_clk twice at 1.111 ns with scan_en
low (launch-off-capture), or cfg_clk twice at 5.0 ns, never both, because no
path between the two clocks is timed in capture. After scan the return to
function part applies all three resets.


Floorplan
=========

The die is a strip about ten times as long as it is tall, squeezed between the
texture units to the north and the shader register files to the south. It has
three regions.

===========  ================================  ============================================
Region       Place                             Contents
===========  ================================  ============================================
north band   full width, 26 um tall            client stops under their texture units, all ring links, strobe and reset pipelines
slice row    below the band                    eight slices of 155 x 110 um in one row, channels of at most 12 um
east region  east of the row, below the band   L2 stop, configuration node, test controller
===========  ================================  ============================================

The client stops sit where the folded order puts them: C0 above S0 and S1, C1
above S2 and S3, C2 above S4 and S5, and C3 above S6 and S7. All 636 ring pins
of a slice are on its north edge, facing the band. The odd slices (S1, S3, S5,
S7) are mirrored about the y axis, so that their internal clockwise flow runs
westward. The data macros sit in two mirrored pairs along the slice's south
edge, pins facing a common logic channel. The tag macros and tag pipeline sit
between the pairs, and the ring stop and wrapper cells sit along the north edge
under the pins. The slice's scan pins are on its south edge.

Client ports are on the die's north edge at each client's stop, and the L2
port, the TAP and the register ring are on the east edge. core_clk enters at
the middle of the north edge.

Slices route on M1 to M6. The top routes signals on M1 to M7 and uses M8 and M9
for power only. Each slice has M5 and M6 straps, with M5 straps over every data
macro, and exposes its grid as M6 pins. Each M6 supply strap is written as pin
rectangles 10.8 um long, one top M7 strap pitch, because sign-off's drop
analysis draws a hardened block's current at the middle of each pin rectangle.
With one rectangle per strap it drew each slice's current at the slice's
middle, and about 2.4 of the top's 2.7% of drop (r20) lay on the M6 between
there and the nearest M7 strap. The metal is the same either way. The top
joins the pins with M7 straps under
M8 and M9 meshes, which carry five straps of each rail per bump pitch (1.6 um
wide, 10 um apart, VDD and VSS alternating every 5 um). Each rail is fed from
bumps on its own 50 um lattice, the VDD and VSS lattices offset by 25 um in
both directions, each bump centred on a crossing of its rail's M8 and M9
straps. One VDD bump sits at (51.08, 8.8) um, so that on the die's 142.56 um
both rails have three rows of bumps. A bump's 16 um pad feeds the M9 strap
under it over the pad's length, so the sign-off configuration gives each bump
as points on that strap every 2 um, generated from the grid settings and the
floorplan's outline (scripts/bump_sources.py).

Utilization is cells and macros over the core area, measured by the project's
own script. The slice outline is set for 54% at RTL freeze, and the die outline
follows from it.


Sizes and margins
=================

Area
----

The slice area follows from the macros' LEF sizes and the utilization target,
as derived below.

=======================================  ===========  ===================================
Item                                     Area (um2)   Basis
=======================================  ===========  ===================================
fakeram_256x128                          1,404.5      16.72 x 84.0 um
fakeram7_64x28                           87.8         14.63 x 6.0 um
macros per slice                         5,969        4 data + 4 tag
slice outline                            17,050       155 x 110 um
cells and macros at 54%                  9,207
standard cells                           3,238        0.130 um2 per cell at 25,000 cells
=======================================  ===========  ===================================

The macros fill 35% of the outline. An average of 0.130 um2 per cell holds when
about a fifth of the cells are scan flip-flops (0.36 um2 for SDFHx1) and the
rest average 0.07 um2. The slice has about 5,600 flip-flops (ring, eject and
inject registers 1,240, wrapper cells 954, way state 512, MSHR file and request
queue about 1,500, response and data paths about 1,000), which is 22%, so the
54% target is tight and the outline is fixed from the synthesized area.

The data macros, 84 um tall, leave 26 um of the slice's height for the ring
stop and the wrapper cells, and four of them take 67 um of its width. The row
is 8 x 155 + 7 x 12 = 1,324 um long. With an east region of about 40 um the
core is about 1,380 x 136 um, a ratio of about ten (estimate until the top is
placed).

Cells by unit
~~~~~~~~~~~~~

The statement of work estimates 25,000 cells a slice and 16,000 at the top,
216,000 in all. Corrected at the RTL freeze of the first full pass (MSHR
depth 8, the least allowed), the planned size was about 31,000 a slice and
58,000 at the top. With the clock gates, run r20 placed 23,942 cells a slice
and 44,497 at the top, 236,033 in all (release 1.0's documents gave
235,033, a sum 1,000 short). Release 1.1 (run r22) places the
same 23,942 a slice and 45,449 at the top, 236,985 in all (10% over the
statement of work's estimate): the top is synthesized against the slice's
timing view, and against release 1.1's view it gave 443 more cells.
The routed netlists hold 25,226 and 48,356 cells (r20: 26,115 and 50,907),
250,164 in all, after the hold buffers fell from 1,081 to 301 a slice and
from 4,606 to 1,540 at the top. The tables give the routed cells of each
level by unit, counted by ``make cells-by-unit`` from the routed netlists of
r22: a named cell goes to its unit, and an unnamed or added one to the unit
of the registers it feeds first. Taps, edge, fill and decap cells are left
out, and the macros are counted apart.

Slice:

==========================  ======  ==========  ======  =======
Unit                         Cells  Flip-flops  Macros  Share %
==========================  ======  ==========  ======  =======
u_core.u_tag_pipeline        5,659         856       4     22.4
u_ring_stop                  5,117       1,230       0     20.3
u_core.u_response_injector   4,148       2,124       0     16.4
u_core.u_request_queue       2,738         606       0     10.9
u_wrapper                    2,715       1,005       0     10.8
u_core.u_mshr                1,278         476       0      5.1
u_core.u_config_regs           762         168       0      3.0
u_mbist                        504          27       0      2.0
u_core.u_data_array            493           2       4      2.0
u_core.u_l2_interface          358          72       0      1.4
u_core                           3           1       0      0.0
clock tree buffers             317           0       0      1.3
scan-enable tree buffers       219           0       0      0.9
scan lockup latches              8           0       0      0.0
output ports only              898           0       0      3.6
no load                          9           0       0      0.0
--------------------------  ------  ----------  ------  -------
Total                       25,226       6,567       8    100.0
==========================  ======  ==========  ======  =======

Top, without the slices' contents:

========================  ======  ==========  ======  =======
Unit                       Cells  Flip-flops  Macros  Share %
========================  ======  ==========  ======  =======
client stops (4)          28,032       8,484       0     58.0
u_l2_stop                  8,264       3,044       0     17.1
slices (8)                 6,284           0       8     13.0
u_test                       933         322       0      1.9
u_cfg_node                   619         178       0      1.3
u_cfg_bridge_core            437         192       0      0.9
u_cfg_bridge_cfg             207          87       0      0.4
u_core_reset                  99          44       0      0.2
clock tree buffers         1,092           0       0      2.3
scan-enable tree buffers     410           0       0      0.8
scan lockup latches            2           0       0      0.0
output ports only          1,968           0       0      4.1
no load                        9           0       0      0.0
------------------------  ------  ----------  ------  -------
Total                     48,356      12,351       8    100.0
========================  ======  ==========  ======  =======

The top's count is held by registers: five stops keep their ring, eject and
inject registers in both directions, and the client eject buffers, the L2
stop's miss queue and fill buffer and their response paths add the rest, 8,484
flops in the four client stops and 3,044 in the L2 stop. The row "slices (8)"
holds the buffers and tie cells whose first loads are slice pins, and
"output ports only" the port buffers and hold cells whose loads are the top's
output ports.

Hop budget and slice ports
--------------------------

A hop must fit in 1111 - 33 = 1078 ps at the slow corner, split as below.

=====================================================  ======
Part                                                   Budget
=====================================================  ======
slice, ring register to north-edge pin                 250 ps
band wire between stops, at most 334 um                300 ps
slice, pin to ring register with decode and setup      350 ps
clock skew between stops and OCV                       128 ps
margin                                                 50 ps
=====================================================  ======

The slice's constraints follow from this split. A ring input arrives 728 ps
after the clock edge (250 + 300 + 128 + 50), leaving 350 ps inside. A ring
output must be at the pin with 828 ps to spare (300 + 350 + 128 + 50), so it
has 250 ps inside. A ring output drives about 330 um of band wire, so the
slice's ring outputs are loaded with 60 fF, above the specification's floor.
wso feeds the next slice's wsi directly and gets the same budgets. The reset,
wrapper port and strobe inputs come from the last register of a top pipeline in
the band, and they get half a period outside the slice and half inside, so that
their fan-out trees to the wrapper cells fit.

Band wiring
-----------

Any vertical cut through the band crosses two links of each direction (one
running west, one running east), which is 636 wires. The band's horizontal
signal layers M4 and M6 offer 541 and 406 tracks in 26 um, so the ring uses 67%
of them, and the rest is left for the reset and strobe pipelines and the client
stops. The band cannot be made shorter without moving ring links onto M2.

Power and IR drop
-----------------

The IR limit of 3% per rail holds at 1.25 times the power of the all-clients hit
workload. Static drop is linear in current, so the limit at the workload's own
power is 3 / 1.25 = 2.4% (15.1 mV). The two levels' drops add, so it is split
as 0.4% (2.5 mV) inside a slice and 2.0% (12.6 mV) at the top.

Each data macro counts 3.0 mW and each tag macro 0.6 mW, so a slice's macros
draw 14.4 mW and the block's 64 macros 115 mW. Over a slice that is 0.84 W/mm2,
and over the data macros alone 2.1 W/mm2, which is why the slice grid has M5
straps over every data macro. The logic's power comes from the workload's
activity.

Sign-off's power check runs the all-clients hit workload on the final
netlist with its extracted wires at TT. It reports clock, sequential and
combinational power, which together are the logic's power with its leakage,
and the memories' power apart. Leakage is also reported apart, and it
counts the memories' leakage too: of a slice's 1.09 mW of leakage, 1.03 mW
is the memories' and 0.06 mW the standard cells'. A memory's power is its
view's (about 2.55 mW, data and tag memories alike) plus this section's
figure (3.0 or 0.6 mW), which the locked limits add, so each memory is
counted about twice. The top counts each slice copy at its own slice run's
whole power, so the top's own logic is what remains of its figure.

The table gives release 1.1 (run r22) against release 1.0 (run r21). The
memories' figures rest on the kit's typical-only views and are estimates.

================================  ===============  ===============  ===============  ===============
Figure, sign-off, TT              Slice r21        Slice r22        Top r21          Top r22
================================  ===============  ===============  ===============  ===============
clock power                       1.25 mW          1.25 mW          3.70 mW          3.77 mW
sequential power                  2.36 mW          2.38 mW          6.79 mW          6.82 mW
combinational power               2.05 mW          1.93 mW          7.77 mW          7.82 mW
logic power (the three above)     5.66 mW          5.55 mW          18.26 mW         18.42 mW
leakage (memories' included)      1.09 mW          1.09 mW          0.02 mW          0.02 mW
memory power                      34.81 mW         34.81 mW         323.74 mW        322.87 mW
whole power                       40.47 mW         40.36 mW         342.0 mW         341.3 mW
static drop VDD / VSS             0.265 / 0.267%   0.265 / 0.267%   0.495 / 0.517%   0.494 / 0.516%
================================  ===============  ===============  ===============  ===============

Release 1.1's logic power is 1.9% below release 1.0's at the slice and
0.9% above it at the top, against an aim of 10% below at each level (the
README's open items and the run record of r22 give where it goes and the
attempts). The top's memory power is the eight slice copies, each at its
slice run's whole power. The leakage row counts the memories' leakage
too (1.03 mW of the slice's 1.09 mW in r21); the standard cells' own
leakage, 0.06 mW at the slice, is inside the three groups above.

The slice's drop stays within its 0.4% and the top's within its 2.0%, and
their sum at 1.25 times the workload within 3% (``make check-ir-sum``).

Hit latency
-----------

Without contention, the first beat of a hit reaches the client port in cycle
9 + h1 + h2, counted from the cycle in which the request is accepted (h1 and h2
from the hop table in `Stops and order`_). The registers on the path are:

=====  ============================================  ======
Step   Register                                      Cycles
=====  ============================================  ======
1      client port request register                  1
2      client stop inject FIFO head                  1
3      client stop ring register                     1
4      hops to the slice, into its eject register    h1
5      request queue                                 1
6      tag macro read and compare                    1
7      data macro read                               1
8      slice inject FIFO head                        1
9      slice ring register                           1
10     hops to the client, into its eject register   h2
11     client port response register                 1
=====  ============================================  ======

The longest pairs (C1 and S5, C3 and S1) give 21 cycles against the limit of
23, so two cycles are left for pipelining that timing closure may need. The
latency run measures every pair and finds 9 + h1 + h2 for each, 21 cycles at
worst. The
tag compare rides the macro read cycle, and the macro timing model gives the
same 218 ps from clock to read data at every corner, so the margin on that
path is an estimate.

MSHR depth
----------

MSHR_DEPTH is the sizing parameter. It may be set within 8 to 24, and it is
chosen to bring the placed cell count nearest the statement of work's 216,000.
Outstanding misses per slice follow the depth, while hit throughput does not.
Every entry must be able to be live at once, and an entry is live only while
requests that it serves are outstanding, so the request credits follow the
depth: REQ_CREDITS = max(4, ceil(MSHR_DEPTH / 4)). The resulting sizes are
below.

==========  ===========  =====================  ================
MSHR_DEPTH  REQ_CREDITS  Request queue entries  Misses per slice
==========  ===========  =====================  ================
8           4            16                     8
16          4            16                     16
20          5            20                     20
24          6            24                     24
==========  ===========  =====================  ================

The L2 request tag holds the slice and a 5-bit MSHR index, enough for 24
entries.

The first placements of eight slices and the top gave the totals below (runs
r09 and r10). An entry costs about 280 placed cells a slice.

=====  =====  ===========  =========  =======  =========
Run    Depth  Slice cells  Top cells  Total    Over 216k
=====  =====  ===========  =========  =======  =========
r09    16     31,704       56,567     310,199  +44%
r10    8      29,476       56,567     292,375  +35%
=====  =====  ===========  =========  =======  =========

MSHR_DEPTH is therefore 8, the least allowed, with four request credits per
client at each slice. The total is still about 35% over, mostly because the
top has about 56,600 placed cells against its estimate of 16,000. The estimate
left out most of what the top holds: the ring registers, inject FIFOs and
eject buffers of its five stops, the L2 stop's fill buffer and miss queue, and
the repeaters along the band. The counts are from placement, before scan, the
clock tree and hold repair.


RTL freeze
----------

The RTL is frozen as of commit 8b14c73. The first freeze, at 90264ca, was
lifted for one reason: the design had no functional clock gate, which the
statement of work asks for under full scan, and every enabled register was a
flop with a feedback multiplexer. The gates of section Clock gates were added
then, and the last change (8b14c73) gives each gated entry of the client and
L2 stops a register of its own, so that sign-off's reading of the RTL has no
memory written under several clocks. A later RTL change needs a reason from
a report, a review or a failing test.

The freeze moved to commit 4febb02 for the 1.0 GHz grade. Release 1.1's
layout timed at 1.0 ns (run r23) missed at the L2 port by up to 102.8 ps,
on the paths from l2_fill_valid and l2_req_ready through enables and
counters, so the L2 stop was changed as section Clock gates describes
(commits e39ea39, 4645dd1 and 4febb02). No cycle count changed, and the
testbench passes unchanged. The change was reviewed by reading (the design
review, section Review of the L2 port change), and the 900 MHz part is
built from the same RTL.

The table below gives the measured cells and cell area of run r18 (commit
f5a25b0, before the gates) and run r20 (commit 8b14c73). Cell counts leave
out taps, fill and decap cells, and the top's figures leave out the slices.

============================  ===========  ===========  ===========  ===========
Item                          Slice r18    Slice r20    Top r18      Top r20
============================  ===========  ===========  ===========  ===========
Synthesized cells             28,353       21,695       45,672       33,483
Placed cells, scan stitched   30,830       23,942       58,204       44,497
Routed cells                  32,009       26,115       63,598       50,907
Placed cell area (um2)        4,734.7      4,188.1      8,724.1      7,586.6
Routed cell area (um2)        4,840.1      4,426.8      9,056.8      8,079.0
Macro area (um2)              5,969.0      5,969.0      8 slices     8 slices
============================  ===========  ===========  ===========  ===========

The slice's width is set from its synthesized cell area (3,969.2 um2 in
r20) and its macros (5,969.0 um2) for 54% utilization at a height of 400
rows, which gave 54.4% at the floorplan, 55.6% after placement and 56.4%
after the clock tree in r20. The die then follows from the floorplan of
section Floorplan: eight slices with 10.008 um channels, the north band, the
south strip and the east region. The gates took 5.2% of the slice's width
and 4.8% of the die's width off r18's outline.

================================  ======================  ======================
Outline                           r18                     r20
================================  ======================  ======================
Slice width x height              182.088 x 110.160 um    172.584 x 110.160 um
Slice area                        20,059 um2              19,012 um2
Slice row                         1,526.760 um            1,450.728 um
Die width x height                1,582.416 x 142.560 um  1,506.384 x 142.560 um
Die area                          225,589 um2             214,750 um2
Die aspect ratio                  11.1                    10.6
================================  ======================  ======================

Speed grade of 1.0 GHz
======================

Clocks and ports
----------------

A second grade of the same RTL runs core_clk at 1.000 ns in the func,
capture, mbist and extest modes. Every other clock, corner, derate,
uncertainty and mode is as for 900 MHz, and so are the Vt mix, the layers,
the outline, the scan balance, the throughput in beats per cycle and the hit
latency in cycles. The grade is built with ``make GRADE=1ghz`` in its own
build folder and signed off under the configurations ischia_slice_1ghz and
ischia_tl15_1ghz, whose locked limits hold the period and the memories'
power at the higher clock (3.34 mW a data macro, 0.67 mW a tag macro). The
constraint files serve both grades: they read the grade from the variable
ISCHIA_GRADE.

The port budgets outside the block stay in absolute time, because the wires
beyond the ports do not get faster. The time left inside after the 33 ps of
setup uncertainty is given below.

==================  ==========  ===============  ===============
Port                Outside     Inside, 900 MHz  Inside, 1.0 GHz
==================  ==========  ===============  ===============
client ports        450 ps      628 ps           517 ps
L2 port             610 ps      468 ps           357 ps
==================  ==========  ===============  ===============

Hop budget
----------

A hop must fit in 1000 - 33 = 967 ps. The slice's constraints hold its ring
outputs to 180 ps from the mean clock arrival to the pin (an output delay of
787 ps) and its ring inputs to 330 ps from the pin to the ring register with
decode and setup (an input delay of 637 ps). With 90 ps for clock skew and
OCV between the two stops' registers and 27 ps of margin, the top's part of
each kind of hop is as follows (ps).

=============================  ===  ==========  ===  ============  ======  =====
Hop                            Out  Top's part  In   Skew and OCV  Margin  Total
=============================  ===  ==========  ===  ============  ======  =====
slice to slice                 180  340         330  90            27      967
slice to client or L2 stop     180  670         0    90            27      967
client or L2 stop to slice     0    520         330  90            27      967
=============================  ===  ==========  ===  ============  ======  =====

Into a top stop the top's part runs from the slice pin to the stop's ring
register, with the wire, the stop's decode and select and the setup time.
Out of a top stop it runs from the stop's ring register to the slice pin.
The 900 MHz split (250 ps out and 350 ps in) would let a slice output grow
past what the hops into a top stop can take: on release 1.1's layout at
1.0 ns the hop from S5 to C2 used 172 ps in the slice and 760 ps in the top
with its skew, 932 ps of the 967 ps (run r23). The 90 ps share for
skew and OCV holds because the designed trunk clocks each top stop's ring
registers within 10 ps of the slices beside it (section Top clock trunk).

Layouts of the two grades
-------------------------

The two grades keep layouts of their own, built by the same scripts from the
same RTL under each grade's constraints. The 900 MHz part is the statement
of work's design and keeps release 1.1's slice layout and margins. The
grade's slice gives its ring port registers SLVT cells, strong output
drivers and an earlier clock where the tree leaves them late, which the
900 MHz part does not need and which would cost it power and hold buffers.

Protocol models
===============

The ring, credit, MSHR merge and fill multicast protocol is model-checked in
Murphi, and ``make model`` runs the models outside CI (``models/``). The models
were written alongside the RTL. Their finding on refused misses changed the
RTL afterwards, and every counterexample is a case in ``tests/cases/``.

The message model (``ring_messages.m``) is a cycle-synchronous ring of three
slots per direction with two clients of two tags each, one slice with a request
queue of one per client, one way, one MSHR entry, two lines and the token. As
in the ring stop, a reservation ends when the reserved slot comes back empty to
its owner, whether or not the owner injects into it. The
pipeline model (``slice_pipeline.m``) follows the slice cycle by cycle: request
queue, tag read, way state, MSHR match, merge and allocation, requeue, hit
queue, single-port data macro with fill priority, response injector room,
barred ways, the refused-miss list, invalidate-all and stale entries. A
message that a state does not expect is an error in both. They check
ownership (a pending way belongs to exactly one live miss, a valid way holds
its own line), data (every beat reaches its client with the line it asked for,
and no request made after an invalidation gets the old line), order and
deadlock, and that credits are conserved.

The table below gives the last runs (``make model model-variants`` at the
RTL of release 1.3), on two threads. Run times vary with the load of the
machine, and the states of a failing run with the threads' interleaving.

=======================  ===========  ======  ===============================================
Run                      States       Time    Result
=======================  ===========  ======  ===============================================
ring_messages            243,789      43 s    pass, including "every request is answered"
slice_pipeline           5,983,415    101 s   pass, with a progress check after traffic stops
pipeline, two ways       13,655       0 s     pass
no request credit        809          0 s     fails: request at a full request queue
no barred ways, ring     1,364,335    126 s   fails: a client gets another line's data
no barred ways, slice    55,680       1 s     fails: a client gets another line's data
stale entry merges       2,112        0 s     fails: a request after invalidate-all gets old data
no reservation           193,857      2 s     fails: a refused miss is overtaken without bound
single reservation       414,289      7 s     fails: a refused miss is overtaken without bound
hits not held            84,570       1 s     fails: the oldest refused miss waits on hits without bound
needs replaced, 2 ways   294,549      5 s     fails: the oldest refused miss waits on hits without bound
no forwarding            73           0 s     fails: a pending way has exactly one filling entry
credits below depth      13,655       0 s     fails: an MSHR entry is never live
=======================  ===========  ======  ===============================================

The broken variants show that each check bites. The single reservation of the
first refused miss was the design's own rule until the model showed a miss
overtaken eight times in one streak; the refused-miss list replaced it. The
hit hold and the kept needs of the refused-miss list came later, from a miss
starved by hits in the RTL. Without the hold, hits accepted between the
oldest miss's lookups keep its only way barred. With needs replaced, the
oldest miss refused for an entry alone no longer holds back hits to its set,
which bar its way again, and this shows with two ways. The other half of that
case, an entry lost to another set's miss while the oldest waits for a way,
needs several sets and is not in the model. Two ways with needs kept found no
error in 30,386,435 states, a run of 617 s outside ``make model``.

Writing the models settled these points. The tables a lookup reads are those
written up to the previous cycle. A fill completing in the cycle of a lookup of
its line makes that lookup merge, and the read-back takes the entry's mask and
tags no earlier than the cycle after the fourth beat. An allocation in the
cycle of invalidate-all is not marked stale, because its L2 read comes after
the invalidation.

The models leave out configuration flits, resets, the interconnect test and
memory BIST, round-robin victim choice (the lowest free way is taken), several
sets, CONTROL.enable and WAY_MASK, the fill buffer, and the per-beat flit
encoding. The message model runs with an inject FIFO of one, a starvation
limit of one and one L2 credit. Deadlock in the pipeline model is checked by
progress within 12 cycles after traffic stops, because Murphi's own liveness
check did not finish at that size. The main run of the message model has no
traffic of other slices. With one slice and one request credit per client, its
own beats cannot hold a response back long enough for a fill to land, so the
run without barred ways adds responses of other slices to client 1, which
enter the clockwise ring ahead of the slice (``OTHER_TRAFFIC``). With that
traffic and barred ways, about 1.76 million states broke no assertion or
invariant, but the liveness check did not finish within seven minutes, so that
size is not a run of ``make model``.

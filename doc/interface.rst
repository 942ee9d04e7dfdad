=====================
Ischia-TL15 Interface
=====================

.. sectnum::

Ischia-TL15 (module ischia_tl15) meets its four texture units, the L2, the
register ring and the tester at the ports below, and each of its eight slices
(module ischia_slice) meets the ring at its own ports. Behaviour behind the
ports, the flit formats and the timing budgets are given in the Ischia-TL15
Specification. Every port is synchronous to the clock named in its table and
sampled on the rising edge, except where the table says otherwise.


Ports of ischia_tl15
====================

Clocks, resets and test
-----------------------

The block's clock, reset, TAP and scan ports are listed below.

================  ===  =====  ========  ============================================
Port              Dir  Width  Clock     Function
================  ===  =====  ========  ============================================
core_clk          in   1      none      cache, ring and test logic clock, 900 MHz
core_rst_n        in   1      async     core reset, active low, synchronized inside
cfg_clk           in   1      none      register ring clock, 200 MHz
cfg_rst_n         in   1      cfg_clk   register ring reset, active low, asserted at any time, released from cfg_clk
tck               in   1      none      TAP clock, at most 50 MHz
tms               in   1      tck       TAP mode select
tdi               in   1      tck       TAP data in
tdo               out  1      tck       TAP data out, changes on the falling edge, 0 outside Shift-IR and Shift-DR
trst_n            in   1      async     TAP reset, active low
test_mode         in   1      static    1 in the shift and capture modes, forces the clock gates on
scan_en           in   1      core_clk  scan shift enable
scan_in[71:0]     in   72     core_clk  chain inputs, bits 7:0 top, 8k+15:8k+8 slice k
scan_out[71:0]    out  72     core_clk  chain outputs, same numbering
================  ===  =====  ========  ============================================

Client ports
------------

Each client k (0 to 3) has the ports below, all on core_clk.

======================  ===  =====  ================================================
Port                    Dir  Width  Function
======================  ===  =====  ================================================
clientK_req_valid       in   1      request present
clientK_req_ready       out  1      request taken in this cycle if valid is high
clientK_req_addr        in   40     byte address of the line
clientK_req_id          in   8      texture unit's ID, returned with every beat
clientK_rsp_valid       out  1      one response beat present (no ready)
clientK_rsp_id          out  8      ID of the request
clientK_rsp_beat        out  2      beat number within the line
clientK_rsp_data        out  128    beat data
======================  ===  =====  ================================================

A request is transferred in a cycle in which req_valid and req_ready are both
high. The client holds req_valid, req_addr and req_id steady until then.
req_ready may be low in any cycle. It stays low while the client stop is in
reset, and while the last request taken waits for a free tag (16 requests are
outstanding) or for a credit at its target slice. Requests go to the ring in
the order accepted.

rsp_valid is high for one cycle per beat, and the client must take every beat.
Each request gets exactly four beats, one of each beat number, in any order and
interleaved with beats of other requests. The ID is returned as given. The
block does not need IDs to be unique, but a client that reuses an ID before its
fourth beat cannot tell the two responses apart. Beat b carries bytes 16b to
16b + 15 of the line, byte 16b + i in bits 8i + 7 to 8i, exactly as the L2
returned that beat. Without contention the first beat appears within the hit
latency given in the Ischia-TL15 Specification, section Hit latency. Without
contention a miss request appears on l2_req_valid in cycle 11 + h1 + h3,
counted from the cycle in which the client's request is accepted, where h1 is
the client's hop count to the slice and h3 the slice's hop count to the L2 stop
(1 for S7, 2 for S5 and S6, 3 for S4, 4 for S3, 5 for S1 and S2, 6 for S0).

L2 ports
--------

The L2 ports are listed below, all on core_clk.

==================  ===  =====  ====================================================
Port                Dir  Width  Function
==================  ===  =====  ====================================================
l2_req_valid        out  1      miss request present
l2_req_ready        in   1      L2 takes the request in this cycle if valid is high
l2_req_line         out  34     line address (byte address bits 39:6)
l2_req_tag          out  8      {slice[2:0], MSHR index[4:0]}, returned with the fill
l2_fill_valid       in   1      fill beat present, only against a credit
l2_fill_tag         in   8      tag of the request being filled
l2_fill_beat        in   2      beat number within the line
l2_fill_data        in   128    beat data
l2_fill_credit      out  1      one pulse per fill buffer place freed
l2_link_ready       out  1      low while the L2 stop is in reset and one cycle after
==================  ===  =====  ====================================================

A request is transferred when l2_req_valid and l2_req_ready are both high, and
l2_req_valid and its payload stay steady until then. l2_req_ready must be
known (0 or 1) in every cycle in which l2_req_valid is high. l2_fill_tag,
l2_fill_beat and l2_fill_data are ignored while l2_fill_valid is low. A tag is never reused while
its fill is outstanding. The L2 returns exactly four beats for every request,
with the request's tag, one of each beat number, laid out as a client beat.
Beats of one line may come in any order, and lines may be filled in any order
and interleaved.

The fill port has a buffer of eight beats. When l2_link_ready rises, the L2
holds eight credits. It spends one for each beat it sends and gets one back for
each cycle in which l2_fill_credit is high. While l2_link_ready is low the L2
must drop every request it has taken from this block, send no fill and hold no
credit, because the core reset has freed the tags. Beats sent while
l2_link_ready is low are dropped.

Register ring ports
-------------------

cfg_in and cfg_out each carry one frame per cfg_clk cycle, with the fields
below. cfg_out is a register, one cfg_clk cycle behind cfg_in. cfg_rst_n may
fall at any time and resets the node through a two-stage synchronizer. For
two cfg_clk cycles after the fall (three when the synchronizer resolves it one
edge late) the node goes on as before: each frame on cfg_in is taken, answered
or passed on whole, and cfg_out carries frames and a waiting reply. From then
until cfg_rst_n rises, cfg_out is not valid and frames on cfg_in are dropped.
The node leaves reset in the cycle in which cfg_rst_n rises, so a frame in that
cycle is taken, and the pin must be released from a cfg_clk register with the
timing of cfg_in.

==========  =====  ==========================================================
Field       Width  Meaning
==========  =====  ==========================================================
valid       1      frame present
reply       1      0 request, 1 reply
write       1      1 write, 0 read
error       1      in a reply, the access was refused and had no effect
addr        24     [23:16] nodes to pass, [15:12] target, [11:0] register byte address
data        32     write data in a request, read data in a reply (0 for a write or a refusal)
==========  =====  ==========================================================

Each field is a port cfg_in_FIELD and cfg_out_FIELD. A request frame with
addr[23:16] other than 0 is passed on with addr[23:16] less one. A request frame
with addr[23:16] equal to 0 is taken by this node, and its slot leaves empty.
Replies are passed on unchanged. The node's reply carries reply 1, the
request's write bit and addr[15:0], with addr[23:16] 0. A node register access
and each refusal made by the node itself are answered in the request's own
slot. Every other slice access leaves its slot empty, is held in the node
until the bridge to the core side is free, and its reply goes out in the first
slot that reaches the node empty. A ring master that keeps several accesses
outstanding tells their replies apart by addr[15:0].

Every refusal has error 1 and data 0, and the access has no effect. The node
refuses an access in its own slot when its target is 9 to 15, when it is a
slice access while the core side is in reset, or when a slice access of this
node is still outstanding. The last applies to node registers too. It also
refuses a node register access (target 8) whose address is not listed in
`Registers`_ or not a multiple of four, or that writes a read-only register.
Any other slice access is sent to the slice, which refuses a register address
that is not listed or not a multiple of four, a write of SLICE_INFO, and a
write of WAY_MASK whose bits 3:0 are 0. Such a refusal comes in the slice's
reply, in a later empty slot like any slice reply. An access is outstanding
from the cycle the node takes it until its reply has left the node.


Ports of ischia_slice
=====================

The slice's ports are listed below, all on core_clk. The ring ports carry the
ring links defined in the specification, the slice's L2 traffic included.

========================  ===  =====  ==================================================
Port                      Dir  Width  Function
========================  ===  =====  ==================================================
core_clk                  in   1      clock
core_rst_n                in   1      synchronous reset from the top's pipeline, active low
slice_id                  in   3      slice number and stop number, tied at the top
ring_cw_in_valid          in   1      clockwise link in, slot full
ring_cw_in_flit           in   152    clockwise link in, flit
ring_cw_in_token          in   6      clockwise link in, token field
ring_cw_out_valid         out  1      clockwise link out, from the ring register
ring_cw_out_flit          out  152    clockwise link out
ring_cw_out_token         out  6      clockwise link out
ring_ccw_in_valid         in   1      counter-clockwise link in
ring_ccw_in_flit          in   152    counter-clockwise link in
ring_ccw_in_token         in   6      counter-clockwise link in
ring_ccw_out_valid        out  1      counter-clockwise link out
ring_ccw_out_flit         out  152    counter-clockwise link out
ring_ccw_out_token        out  6      counter-clockwise link out
wrck                      in   1      wrapper operation strobe, one cycle per operation
wrstn                     in   1      wrapper reset, active low
selectwir                 in   1      1 selects the WIR, 0 the data register chosen by the WIR
shiftwr                   in   1      with wrck, shift the selected register one place toward wso
capturewr                 in   1      with wrck, capture into the selected register
updatewr                  in   1      with wrck, load the selected register's update stage
wsi                       in   1      wrapper serial in
wso                       out  1      wrapper serial out, bit 0 of the selected register
xtest_update              in   1      at-speed update strobe, loads the output cells' update stages
xtest_capture_cw          in   1      at-speed capture strobe for the clockwise input cells
xtest_capture_ccw         in   1      at-speed capture strobe for the counter-clockwise input cells
test_mode                 in   1      forces the clock gates on
scan_en                   in   1      scan shift enable
scan_in                   in   8      chain inputs
scan_out                  out  8      chain outputs
========================  ===  =====  ==================================================

The wrapper inputs are core_clk signals from the top's synchronizer and
pipelines, so that wrck is a one-cycle strobe rather than a clock. The xtest
strobes act only while the WIR holds WS_EXTEST. While core_rst_n is low the
slice ejects nothing and injects nothing, and its ring outputs carry empty
slots and no token.


Registers
=========

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Access
is R (read only, a write is refused), RW, W (reads 0) or R/WC (any write
clears). Every counter wraps from 2^32 - 1 to 0, and a write to a counter in
the cycle of an increment leaves it at 0.

Slice registers
---------------

Every slice (target 0 to 7) has the registers below.

=======  ===========  =====  ========  ===========  ====================================================
Address  Register     Bits   Access    Reset        Function
=======  ===========  =====  ========  ===========  ====================================================
0x000    CONTROL      0      RW        1            enable. At 0 every lookup misses and fills are not installed
0x004    WAY_MASK     3:0    RW        0xF          ways allowed as victims. A write with bits 3:0 at 0 is refused and the value kept
0x008    INVALIDATE   0      W         0            a write of 1 runs invalidate-all. Reads 0
0x00C    HIT_COUNT    31:0   R/WC      0            lookups that hit
0x010    MISS_COUNT   31:0   R/WC      0            allocations
0x014    MERGE_COUNT  31:0   R/WC      0            merges
0x018    SLICE_INFO   2:0    R         slice_id     slice number
0x018    SLICE_INFO   12:8   R         MSHR_DEPTH   MSHR entries
0x018    SLICE_INFO   19:16  R         REQ_CREDITS  request credits per client
=======  ===========  =====  ========  ===========  ====================================================

At the chosen depth of 8, SLICE_INFO reads 0x0004_0800 plus the slice
number. A write of CONTROL, WAY_MASK or INVALIDATE takes effect from the next
cycle, so a lookup or allocation in the cycle of the write uses the old value.
Clearing enable invalidates nothing, and lines already valid hit again when it
is set. The reply to an INVALIDATE write leaves the slice after invalidate-all
has taken effect.

Node registers
--------------

The configuration node (target 8) has the registers below, on cfg_clk.

=======  ===========  =====  ======  ============  =============================================
Address  Register     Bits   Access  Reset         Function
=======  ===========  =====  ======  ============  =============================================
0x000    NODE_ID      31:0   R       0x15CA_0001   identification
0x004    SCRATCH      31:0   RW      0             free for software
0x008    NODE_STATUS  0      R       live          1 while the core side is in reset
0x008    NODE_STATUS  1      R       0             1 while a slice access is outstanding
=======  ===========  =====  ======  ============  =============================================

NODE_STATUS bit 0 shows the core side's reset state at all times. Node
registers are answered during a core reset. Bit 1 reads 0 in practice, because
a read of NODE_STATUS while a slice access is outstanding is refused.


Test access
===========

TAP instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0101. Test-Logic-Reset loads IDCODE. The instructions are listed below. Every
code not listed acts as BYPASS.

====  ========  ===========================  ==========================================
Code  Name      Data register                Length
====  ========  ===========================  ==========================================
1111  BYPASS    bypass, captures 0           1
0001  IDCODE    identification, 0x1500_0A1F  32
0010  WIR_SCAN  the eight slices' WIRs       25
0011  WDR_SCAN  the eight selected WDRs      1 + 8 x (1, 636 or 10)
0100  XTEST     the eight selected WDRs      1 + 8 x (1, 636 or 10), 5,089 when every
                                             WIR holds WS_EXTEST
====  ========  ===========================  ==========================================

The wrapper serial path runs from tdi through an input stage in the TAP to
S0's wsi, from each slice's wso to the next slice's wsi, and from S7's wso to
tdo. The input stage adds one bit at the tdi end of every wrapper path. It
captures 0, comes out last, and the bit left in it at Update-DR is ignored.
With L bits per slice, the first bit out of tdo is S7's bit 0, and bit i from
the tdo end (i below 8L) is bit i mod L of slice 7 - floor(i / L). In a shift
of 8L + 1 bits, the first bit shifted in therefore ends in S7's bit 0.

In the three wrapper instructions, each TAP state makes the wrapper operation
listed below in every slice.

=======  ============================  ===========================  ============================
State    WIR_SCAN                      WDR_SCAN                     XTEST
=======  ============================  ===========================  ============================
Capture  WIR captures its code         selected WDR captures        none
Shift    WIR shifts                    selected WDR shifts          selected WDR shifts
Update   WIR loads the instruction     selected WDR's update stage  at-speed update and captures
=======  ============================  ===========================  ============================

Each operation reaches the slices about ten core_clk cycles after the falling
edge of TCK in the state that makes it. The TCK rate this allows is given in
the Ischia-TL15 Specification, section IEEE 1500 wrapper and interconnect
test.

Wrapper instructions
--------------------

The WIR is 3 bits, bit 0 next to wso, and selects the data register below.
wrstn low loads WBYPASS.

====  =========  ==========================  ======
Code  Name       Data register               Length
====  =========  ==========================  ======
000   WBYPASS    WBY, captures 0             1
001   WS_EXTEST  WBR                         636
010   WS_MBIST   MBIST data register         10
====  =========  ==========================  ======

Every other code (3 to 7) acts as WBYPASS, and the WIR captures it as 000.
Under XTEST each slice shifts the register that its WIR selects, so the XTEST
path is 5,089 bits long only when every WIR holds WS_EXTEST, and a slice whose
WIR holds WBYPASS shifts its WBY.

Wrapper boundary register
-------------------------

The WBR has 636 cells, cell 0 next to wso, arranged as below. Within each
group of 159, cell 0 is the link's valid, cells 1 to 152 are flit bits 0 to 151
and cells 153 to 158 are token bits 0 to 5.

=========  =============  ======  ======================================================
Cells      Pins           Kind    Capture (capturewr in WDR_SCAN)
=========  =============  ======  ======================================================
0-158      ring_cw_in     input   the pins (also on xtest_capture_cw)
159-317    ring_ccw_in    input   the pins (also on xtest_capture_ccw)
318-476    ring_cw_out    output  the ring register's value
477-635    ring_ccw_out   output  the ring register's value
=========  =============  ======  ======================================================

An input cell is one flip-flop that observes its pin. An output cell has a
shift stage and an update stage, and while the WIR holds WS_EXTEST its pin is
driven by the update stage, loaded by updatewr in WDR_SCAN or by xtest_update
in XTEST. wrstn low clears the update stages. The client and L2 stops pass link
bits through only under XTEST, so a capture under WDR_SCAN sees their
functional outputs.

MBIST data register
-------------------

The MBIST data register has 10 bits, bit 0 next to wso, as below.

=====  ==================================  ==============================================
Bits   Capture                             Update
=====  ==================================  ==============================================
0      done                                1 starts March C- on all eight macros
1      busy                                no effect
9:2    fail flags, bit 2 + m for macro m   no effect
=====  ==================================  ==============================================

Macros 0 to 3 are the data macros of ways 0 to 3, and macros 4 to 7 the tag
macros of ways 0 to 3. A start clears done and the fail flags, and done rises
when every macro has finished.

Identification
--------------

IDCODE reads 0x1500_0A1F: version 1 (bits 31:28), part number 0x5000
(bits 27:12), manufacturer field 0x50F (bits 11:1) and bit 0 set.


Requests that meet
==================

The table below gives the outcome wherever two requests can meet on one
address or resource, or says that their order is free. A line is named X and
lives in one slice. Every case holds at every MSHR depth.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Two clients on one line, X valid
     - Each request hits and gets its own four beats. The order of the two
       responses is free.
   * - Two clients on one line, X not present
     - The first lookup allocates and sends one L2 request. A later lookup
       before the fourth fill beat is written merges, and both clients
       receive X from the one fill as multicast beats carrying both tags. A
       lookup after that is requeued until the read-back has left the data
       macro, and then hits. One L2 request is made for X unless X is evicted
       or invalidated between the two lookups.
   * - One client twice on one line, X valid
     - Two hits with their own beats, which may interleave at the port.
   * - One client twice on one line, X not present
     - The first allocates. The second is requeued until the first one's
       read-back has left the data macro, and then hits. Its first beat
       follows the fill. One L2 request is made.
   * - Two requests reach a slice in one cycle, one from each direction
     - Both enter the request queue, the one from the clockwise direction
       first.
   * - A fill and a request on one set, request for the line being filled
     - Merges until the fourth beat is written, and is then requeued until
       the read-back has left the data macro, after which it hits. It never
       sees a partly written line.
   * - A fill and a request on one set, request for another line
     - A hit in another way is served at once. A miss takes another eligible
       way, or is requeued if there is none. The filling way is never chosen.
   * - A fill write and a read on one data macro in one cycle
     - The write goes first and the read waits one cycle. Both are correct.
   * - Invalidate-all against a fill in flight
     - The fill is delivered to the clients that merged before the
       invalidation and is not installed, so the way ends neither valid nor
       pending. This holds also when the fourth beat is written in the cycle
       of the invalidation. A request looked up after the invalidation that
       matches the entry is requeued until the entry is freed, then misses
       and makes a new L2 request. A miss allocated in the cycle of the
       invalidation is not affected, because its L2 request leaves after
       it.
   * - Invalidate-all against a hit in flight
     - A hit looked up before the invalidation returns its line. Its way
       stays barred until the beats have been read.
   * - A way refilled before its read-back
     - Cannot happen. A way is barred from victim choice until every
       accepted hit read and read-back of it has left the data macro, so a
       read-back always returns the line filled. A miss that finds only
       pending or barred ways is requeued.
   * - A miss starved by others
     - Refused misses are served in the order of their first refusal. Only
       the oldest listed miss may allocate what it needs (a way in its set or
       an MSHR entry), so a miss is overtaken at most by the misses refused
       before it in its set when traffic goes to one set. While the oldest
       listed miss needs a way, other requests that hit a way it may take are
       requeued until it has allocated, so hits cannot keep that way barred.
       Merges, and hits to other sets or ways, go on meanwhile.
   * - Beats of one response
     - All four go in one direction, but a beat that its client stop could
       not take goes round again, so they reach the port in any order,
       interleaved with other responses, each with its beat number. The client
       stop handles beats from both directions alike. Two beats that arrive in
       one cycle, one from each direction, are both taken and leave one per
       cycle, the clockwise one first. The tag and credit are freed after the
       fourth beat has left the port.
   * - Requests to a slice without a free credit
     - req_ready stays low until a credit returns, also for requests behind it
       to other slices.
   * - Configuration write against a counter increment
     - The counter ends at 0.
   * - Configuration write of CONTROL or WAY_MASK against a lookup
     - A lookup or allocation in the cycle of the write uses the old value.
   * - Configuration access against a core reset
     - An access outstanding at a slice when the reset starts, and any slice
       access while NODE_STATUS bit 0 is 1, is answered with error 1. The
       slice's registers hold their reset values after the reset. Around the
       end of the reset an access is either refused with error 1 and no
       effect, or performed. It is never lost and never answered with another
       access's data. Node registers are unaffected.
   * - Configuration access against a register ring reset
     - An access whose reply has not left the node when the node is reset
       gets no reply, and a write may or may not have been performed. No
       other access is performed, since a request that arrives before the
       node is reset is taken whole like any other. The late reply is
       discarded. The
       first slice access after the reset is held in the node until then, and
       then gets its own reply. A frame in the first cycle after the reset is
       taken.
   * - Two configuration accesses to the node
     - One slice access is outstanding at a time. Every other request taken
       before its reply has left the node, node registers included, is
       refused at once with error 1 and data 0.
   * - A reply frame against passing frames
     - Passing frames keep their slots. The reply waits for the first slot
       that leaves the node empty.
   * - Client access in the first cycle after a core reset
     - req_ready rises no later than eight core_clk cycles after core_rst_n
       rises, and a request held valid through the reset is taken in that
       cycle and served normally. l2_link_ready rises within the same eight
       cycles.
   * - Fill against l2_link_ready
     - A beat sent while l2_link_ready is low is dropped. Credits count from
       eight when it rises.
   * - Fills of different lines at the L2 port
     - Any order and interleaving, at most one beat per cycle.

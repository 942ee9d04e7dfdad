=============================
Ischia-TL15 Integration Notes
=============================

.. sectnum::

Block
=====

Ischia-TL15 is the texture L1.5 cache of one shader cluster, placed once in
each of the twelve clusters as the hard block ischia_tl15. It sits in a strip
between the cluster's texture units to the north and the shader register files
to the south, with its L2 port at the east end toward the cluster crossbar. Its
ports, registers and test access are given in the Ischia-TL15 Interface, and
its behaviour in the Ischia-TL15 Specification.

The block's pins are placed as below.

================================  ===============================================
Ports                             Edge
================================  ===============================================
clientK_*                         north, above client stop K, under texture unit K
core_clk                          north, middle
l2_*                              east
cfg_in_*, cfg_out_*, cfg_clk      east
TAP (tck, tms, tdi, tdo, trst_n)  east
================================  ===============================================


Clocks and resets
=================

The chip must provide the clocks below. The three are asynchronous to one
another, and each must be balanced to the block's clock pin with the
specification's uncertainty (33 ps setup, 8 ps hold).

========  ==========  =============  ==========================================
Clock     Frequency   Scan shift     Note
========  ==========  =============  ==========================================
core_clk  900 MHz     100 MHz        must run during TAP test access, at least 12 cycles per TCK period
cfg_clk   200 MHz     100 MHz        register ring clock
tck       50 MHz max  50 MHz max     TAP clock
========  ==========  =============  ==========================================

Each clock has its own active-low reset, and each may be asserted at any
time. core_rst_n may also be released at any time, because the block
synchronizes it, and trst_n is asynchronous in the TAP. cfg_rst_n releases the
configuration node in the cycle in which it rises, so it must be released from
a cfg_clk register. The chip must meet the following.

- core_rst_n is held low for at least 16 core_clk cycles and three cfg_clk
  cycles, with both clocks running.
- The cluster's four texture units are reset together with core_rst_n,
  because a core reset drops every request in flight.
- cfg_rst_n is held low for at least four cfg_clk cycles with core_clk
  running, and released by the ring master from its own cfg_clk register with
  the timing of cfg_in. The register ring carries no frame meanwhile, and
  cfg_out is not valid.
- trst_n is asserted at power-up, or the TAP is taken to Test-Logic-Reset,
  with core_clk running for at least ten cycles meanwhile, before the core
  leaves reset. Until then the wrappers may drive the ring links from their
  update stages.


Port timing
===========

The budgets below are the external delays at the slow corner, measured from
the clock edge at the block's pin. The block keeps the rest of the period,
less 33 ps of uncertainty, for its side.

==============================  ========  ===========  ============  ============
Ports                           Clock     Input delay  Output delay  Inside
==============================  ========  ===========  ============  ============
clientK_*                       core_clk  450 ps       450 ps        628 ps
l2_*                            core_clk  610 ps       610 ps        468 ps
cfg_in_*, cfg_out_*, cfg_rst_n  cfg_clk   2.0 ns       2.0 ns        2,967 ps
tms, tdi, trst_n                tck       8 ns         none          11,967 ps
tdo (launched on falling edge)  tck       none         8 ns          1,967 ps
scan_in, scan_out, scan_en      core_clk  4.0 ns       4.0 ns        shift mode only
core_rst_n                      async     none         none          synchronized
==============================  ========  ===========  ============  ============

test_mode is static in every mode. Every functional input and output is
registered at the block's edge, so the budgets do not depend on one another.


L2 side
=======

The L2 connects to the l2_* ports and must do the following.

- Take miss requests with valid/ready, and return exactly four beats for each,
  tagged with its l2_req_tag and a beat number. Beats and lines may come in any
  order and interleaved, at most one beat per cycle.
- Hold eight fill credits when l2_link_ready rises, spend one per beat sent,
  and regain one for each cycle in which l2_fill_credit is high. No beat is
  sent without a credit.
- While l2_link_ready is low, drop every request taken from this block, send no
  fill and hold no credit. A core reset frees every tag, so a fill for a
  request taken before it would land in the wrong line.

The L2 is not reset with the core. l2_link_ready stays low while the block's L2
stop is in reset.


Register ring
=============

The block is one node on the chip's daisy-chained register ring, on cfg_clk.
cfg_in comes from the previous node and cfg_out goes to the next, one frame per
cycle and one cycle of delay through the node. A request reaches this node when
its addr[23:16] equals the number of nodes before it on the ring. Each node
passes it on with that field less one. addr[15:12] selects a slice (0 to 7) or
the node's own registers (8), and addr[11:0] the register.

The node keeps one slice access outstanding and refuses every other request
with an error reply until that access has been answered, node registers
included. The reply to a slice access comes out of cfg_out in the first empty
slot, with addr[23:16] cleared and addr[15:0] as requested, so a ring master
that keeps several accesses outstanding tells replies apart by addr[15:0].
Replies to writes and refusals carry data 0. The frame fields are listed in
the Ischia-TL15 Interface, section Register ring ports.


Test access
===========

The block has its own IEEE 1149.1 TAP, without a boundary-scan register, so it
is not a chip-level TAP by itself. The chip either links it behind its own TAP
or brings its five pins to the tester. The block's IDCODE identifies the block
only, and the chip reports its own.

Memory BIST and the interconnect test are run from the TAP with test_mode and
scan_en low. Their steps, and those of scan and of the return to function,
are handed off as the Ischia-TL15 Test-Mode Setup Sequence, whose rules are
given in the Ischia-TL15 Specification, section Test-mode setup sequence. The
chip must keep the texture units idle, run core_clk at speed with at least 12
cycles per TCK period, and end each test with a TAP reset followed by a core
reset, during which the L2 follows l2_link_ready. The memory BIST takes about
4 us at a 50 MHz TCK. The interconnect test makes six scans of 5,089 bits,
about 0.6 ms at 50 MHz.

Scan uses test_mode high and scan_en for shift, with 72 chains on
scan_in[71:0] and scan_out[71:0] (bits 7 to 0 for the top, 8k+15 to 8k+8 for
slice k). After scan test all three resets must be applied before functional
use.


Hand-off views
==============

``make`` builds the hand-off into ``build/handoff`` from a clean checkout,
with a SHA256SUMS file over its contents. The files are listed below for the
top. The slice has the same set under ``ischia_slice``, because the top's
netlist and GDS instantiate it eight times, except the test-mode setup
sequence, which belongs to the top alone.

==============================  ================================================
File                            Contents
==============================  ================================================
ischia_tl15.gds                 layout, with each slice as a cell of its own GDS
ischia_tl15.lef                 abstract: pins, obstructions and supply pins
ischia_tl15_slow.lib            timing view at SS (0.63 V, 100 C)
ischia_tl15_typical.lib         timing view at TT
ischia_tl15_fast.lib            timing view at FF
ischia_tl15.v                   routed netlist
ischia_tl15.spef                extracted parasitics of the top's own nets
ischia_tl15_func.sdc            constraints as the layout flow wrote them (func)
ischia_tl15.sdc                 source constraints of all five modes
ischia_tl15_chains.txt          scan chains in shift order
ischia_tl15_test_setup.seq      test-mode setup sequence
==============================  ================================================

Each timing view is written in a session with its corner alone, from
constraints without port driving cells, so that a driver's delay is not
folded into the arcs. The memories have no layout in the kit: they are empty
cells in the GDS and are taken from the kit's own LEF and Liberty. The source
constraints select their mode by SIGNOFF_MODE and read the sign-off command's
SDC helper. Flat timing reads the top's SPEF and each slice's SPEF with
``read_spef -path u_sliceK``.

The views of run r18 come from commit f5a25b0. The block is not signed off:
the open items are in the README and in ``signoff/pending``.

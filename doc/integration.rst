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
core_clk  900 MHz     100 MHz        must run during TAP test access, at least 12 cycles per TCK period, and 3.2 times cfg_clk in functional mode
cfg_clk   200 MHz     100 MHz        register ring clock, may stop while core_clk runs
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

``make handoff`` packs the hand-off into ``build/handoff``
from the build that the last sign-off run of each level read.
``make handoff GRADE=1ghz`` packs the 1.0 GHz grade's hand-off into
``build/1ghz/handoff`` from the grade's build and its sign-off runs
(ischia_slice_1ghz and ischia_tl15_1ghz), with the grade's configurations
and limits. The modules keep their names in both grades, so a chip uses one
grade's hand-off or the other's, never a mix. The files are
listed below for the top. The slice has the same files under
``ischia_slice``, its sign-off configuration included, because the top's
netlist and GDS instantiate it eight times. The test-mode setup sequence,
MANIFEST and SHA256SUMS come once.

=================================  ==============================================  ==========================
File                               Contents                                        Made by
=================================  ==============================================  ==========================
ischia_tl15.gds                    layout, each slice a cell of its own GDS        ``make top-gds``
ischia_tl15.lef                    abstract: pins, obstructions and supply pins    ``make top-views``
ischia_tl15_slow.lib               timing view at SS (0.63 V, 100 C)               ``make top-views``
ischia_tl15_typical.lib            timing view at TT                               ``make top-views``
ischia_tl15_fast.lib               timing view at FF                               ``make top-views``
ischia_tl15.v                      routed netlist, with tap, fill and decap cells  ``make top-final``
ischia_tl15_SS.spef                parasitics of the top's own nets, SS            ``make signoff-top``
ischia_tl15_TT.spef                parasitics of the top's own nets, TT            ``make signoff-top``
ischia_tl15_FF.spef                parasitics of the top's own nets, FF            ``make signoff-top``
ischia_tl15_chains.txt             scan chains in shift order                      ``make top-place``
ischia_tl15_func.sdc               resolved constraints, functional mode           ``make mode-sdc``
ischia_tl15_shift.sdc              resolved constraints, scan shift                ``make mode-sdc``
ischia_tl15_capture.sdc            resolved constraints, at-speed capture          ``make mode-sdc``
ischia_tl15_mbist.sdc              resolved constraints, memory BIST               ``make mode-sdc``
ischia_tl15_extest.sdc             resolved constraints, interconnect test         ``make mode-sdc``
signoff/ischia_tl15.toml           sign-off configuration                          committed
signoff/ischia_tl15.limits.toml    targets that the configuration includes         committed
ischia_tl15_test_setup.seq         test-mode setup sequence                        committed                 
MANIFEST                           every file with its commit and run              ``make handoff``
SHA256SUMS                         checksums of every other file                   ``make handoff``
=================================  ==============================================  ==========================

The hand-off stops when a build file or source constraint file that a
level's last sign-off run read has changed since, when that run left no
parasitics, when the test-mode setup sequence is missing or refused by its check, or when a resolved SDC does not
read alone. The SPEF files are copied from the sign-off run's parasitics
folder. The kit has one set of extraction rules, so the three corners' files
hold the same values. Flat timing reads the top's SPEF and each slice's SPEF
with ``read_spef -path u_sliceK``.

Each timing view is written in a session with its corner alone, from
constraints without port driving cells, so that a driver's delay is not
folded into the arcs. The memories have no layout in the kit. They are empty
cells in the GDS and are taken from the kit's own LEF and Liberty.

The source constraints in ``constraints/`` select their mode by SIGNOFF_MODE
and read the sign-off command's SDC helper, which is not part of the hand-off.
``make mode-sdc`` therefore reads each level's routed database and extracted
parasitics in the router, once per mode, with the clock tree marked as built,
and writes the constraints back with write_sdc. Clocks are propagated, and
every port delay refers to the register that the helper placed nearest the
mean clock arrival (``-reference_pin``). Times are in ps and loads in fF, the
units of the kit's Liberty. The mbist and extest files equal the func file,
because those modes hold the same pins and budgets. The capture file differs
only in test_mode held at 1, and the shift file in the 100 MHz clocks and the
budgets that scale with them.

``make check-mode-sdc`` reads each resolved file alone in a fresh OpenSTA
session, with the hand-off netlist, the kit's SS libraries and, at the top,
the slice's slow view. It fails on any warning from read_sdc and on a report
without a timed path. The session refuses Tcl's source command, so a file
that still reads the helper fails as it would at integration
(``make check-mode-sdc-fails`` shows this on a case in ``tests/cases``).

The MANIFEST names the commit of the tree that packed the hand-off
(``git rev-parse HEAD``, marked ``-dirty`` when the tree had changes), the
run name given by ``HANDOFF_RUN``, and each level's sign-off run with its
verdict. Every file is listed with that commit and run, the make step and
log that made it, and the time of its source.

The latest hand-offs were packed at the release commit 1acbde7 (tag v1.3,
release 1.3), one for each grade: the 900 MHz part's from run r27 into
``build/handoff`` and the 1.0 GHz grade's from run r28 into
``build/1ghz/handoff``. Each holds the layouts, views and parasitics of both
levels with the release runs of both levels (``signoff run --release``), all
four ``SIGNOFF PASS``; the slices' release runs wrote to folders of their own
(``SLICE_SIGNOFF`` names them when the hand-off is packed), and their
parasitics are those of the same layouts. The layouts are those of the whole
runs at d0b306d and bc2b07c (900 MHz) and at d0b306d and af62719 (1.0 GHz).
Every file above comes from those runs, made by the make step that the table
names; the resolved constraints were written from the same routed layouts,
and each was read alone when the hand-off was packed (``make
check-mode-sdc``). Release 1.2's hand-offs (runs r25 and r26) were packed at
5af05e1, tag v1.2, release 1.1's (run r22) at ae2ffbe, tag v1.1, and release
1.0's (run r21) at tag v1.0.

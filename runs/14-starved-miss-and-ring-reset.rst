==========================================================
Runs r27 and r28: a starved miss and the ring reset decode
==========================================================

1. Defects
==========

Two defects of release 1.2's RTL (RTL freeze 4febb02) are mended here, and
both grades are laid out again from the new RTL: r27 is the 900 MHz part and
r28 the 1.0 GHz grade.

A miss was starved for as long as other requests kept hitting the way it
needed. Every accepted hit read bars its way from victim choice until it
leaves the data macro, a lookup that hit was always served, and the
refused-miss list held back only other misses. With WAY_MASK at 0x1 and two
or three clients hitting a line of set S in every cycle, a miss of another
line of S found way 0 barred at each of its lookups (about 2,200 in 5,000
cycles), was requeued each time and made no L2 request until the hits
stopped. The mend (2b736b6): while the oldest listed miss needs a way, a hit
of any other request to a way of its set that WAY_MASK allows is requeued
until that miss has allocated (new outcome row 1), and a held request that
is listed keeps its place. The queued reads drain and the miss allocates.

While modelling the hold, a second way for the oldest miss to wait was found
by reasoning. A later refusal replaced a listed miss's needs, so the oldest,
refused for a way only, reserved no MSHR entry, and a miss of another set
could take the last free one; refused next for an entry only, it no longer
held back hits to its set. The mend (d0b306d): a later refusal adds to a
listed miss's needs until it leaves the list. Section 3 gives what the
simulations showed of it.

cfg_rst_n's fall reached the configuration node's frame decode beside its
synchronizer. ``frame_valid = cfg_in_valid && cfg_rst_n`` fed the access
state register and the enable of the access registers' clock gate by
different paths, so a fall in the capture window could leave the node in
HELD with the previous access's fields and repeat that write. This was found
by reading the RTL; a simulation without timing cannot show it. The mend
(1d9ecb5): the decode takes node_rst_n, which stays high until the
synchronized reset falls, so the pin's fall acts only through the
synchronizer and a frame in the cycle of the fall is taken whole.

2. Checks
=========

The testbench's starve run now ends with the cases of a miss behind a stream
of hits on every slice: one way hit by one, two or three clients, and two
ways holding two lines hit by three clients, each with the miss at four
offsets, the L2 answering 2 to 10 cycles after each request. The miss must
reach the L2 within 150 cycles and return its last beat within 200. A run of
its own would have made thirteen, and sign-off allows twelve (first whole
runs at d2e7830: "bench/runs: 13 runs (at most 12)"), so the cases follow
the ring stretches in the same run.

=========================  ====================  ====================
+test=starve, +seed=N      release 1.2's slice   d0b306d
=========================  ====================  ====================
1                          BENCH FAIL, 112       pass, 64 / 100
2                          BENCH FAIL, 112       pass, 64 / 100
3                          BENCH FAIL, 112       pass, 64 / 95
=========================  ====================  ====================

The failures are each "miss not answered in 2000 cycles of hits"; the passes
give the worst wait to the L2 request and to the last beat in cycles. On
release 1.2 the one-client cases of slices 4 to 7 were served and those of
slices 0 to 3 were not, as in the report of the defect.

Sign-off's crossing check cannot take cfg_rst_n. With the pin listed under
the reset scheme, the run on the mended top failed, because the pin releases
the node through node_rst_n and so reaches its registers::

    FAIL  crossings    15 of 16 items passed, 88 s
            fail reset/cfg_rst_n: cfg_rst_n reaches u_cfg_bridge_cfg.u_fields_gate.u_icg.ENA,
            which is no flip-flop, ... and 180 more

Release 1.2's node fails the same way, so that check cannot tell the two
apart. Both top configurations list the pin's assertion under the scheme
other, with the reason, and ``make check-reset-assertion`` stands in. It
reads the top's RTL, holds the synchronizer's last stage at 1, propagates
constants and lists every load that the pin still reaches::

    reset assertion: PASS, cfg_rst_n reaches only the first stage of
    u_cfg_node.u_reset_sync (2 stages on cfg_clk) while its last stage is held at 1

``make check-reset-assertion-fails`` runs it on release 1.2's decode, which
it refuses with nine loads, the access state register and the access gate's
enable among them. The check looks at structure only: not at glitches,
metastability or the netlists, and not inside the slices.

The pipeline model follows both rules of the slice (section 5).

3. The kept needs
=================

Sign-off's mutants in r27's slice run left one survivor in the new logic,
mutant 99: listed_needs_entry stuck at 0, which drops the entry need of a
listed miss refused later for a way only. The starve run's last case (f7e60dd)
fills the MSHR file, makes the oldest listed miss need both, frees one entry
while its only allowed way is still pending, and lines up six misses of other
sets behind it; none may reach the L2 first. With mutant 99 and with the
slice before d0b306d, four or five of them did on every slice (8 errors for
+seed=1, 2 and 3); d0b306d's slice passes.

No run shows the unbounded wait that led to the change. A directed
exploration outside the bench (one way hit by client 0, misses of three
clients to the other 63 sets keeping the MSHR file full, L2 latencies of
200 to 430 cycles) gave worst waits of 459 to 1,871 cycles with replaced
needs and 101 to 827 cycles with kept needs, every miss served.

4. Layouts
==========

Both grades were built by ``make`` and ``make GRADE=1ghz`` from an empty
build folder (the folder of release 1.2's runs was gone), on the RTL of
d0b306d, with the flow and floorplans of release 1.2. The figures below are
the layout tool's own at each stage (cells without fill; setup at SS, hold
at FF, in ps).

=====  ============  ===========  ==============  ==============  ========
Run    Level         Stage        Setup / hold    Cells           SLVT
=====  ============  ===========  ==============  ==============  ========
r27    ischia_slice  3_place      +19.7 / +1.5    23,805          10.6%
r27    ischia_slice  4_cts        +4.8 / +6.1     24,930          12.7%
r27    ischia_slice  final        +8.4 / +6.3     (sign-off)      10.4%
r28    ischia_slice  3_place      +6.1 / +0.6     23,672          14.1%
r28    ischia_slice  4_cts        -9.0 / +6.0     25,004          16.9%
r28    ischia_slice  final        -6.3 / +6.2     (sign-off)      12.1%
r27    ischia_tl15   3_place      +109.1 / -6.2   44,973          0.0%
r27    ischia_tl15   4_cts        +13.9 / +10.0   47,875          1.4%
r27    ischia_tl15   final        +39.6 / +7.3    (sign-off)      1.7%
r28    ischia_tl15   3_place      +125.2 / -5.5   44,777          0.9%
r28    ischia_tl15   4_cts        0.0 / +10.0     46,442          2.4%
r28    ischia_tl15   5_route      +34.7 / +8.2    (sign-off)      2.9%
r28    ischia_tl15   5_eco        +34.7 / +12.1   (sign-off)      2.9%
=====  ============  ===========  ==============  ==============  ========

The grade's slice ends 6.3 ps short on the layout's own extraction, at the
ring outputs behind the port registers; sign-off's slack check on the same
layout gave +11.1 ps, so it was left as built.

Two changes of the flow followed from the first layouts.

The top's trunk pads each leaf tree to the slices' own insertion delay, which
was still release 1.1's 186.5 ps. The new slices' sign-off runs give
194.4 ps (r27) and 191.7 ps (r28), and ``make clock-balance`` on the first
routed 900 MHz top put client 0's and client 2's ring registers 10.6 and
14.3 ps ahead of their slices, against 10 ps. The padding now takes each
grade's figure (738e640), and the rebuilt top's stops lie within -8.1 to
-0.5 ps and its slice pins within 4.3 ps on the layout's parasitics.

Sign-off's slack check on the first routed grade top found one hold miss at
FF in every mode::

    fail hold/func/FF: -0.000296 ns (at least 0), scan_in[7] to
    u_l2_stop.fill_entry_q[136]$_DFF_P_/SI; 1 of 27055 endpoints miss

The layout's own extraction gave that path +8.7 ps. The port budget's
reference register (u_client0, leaf 1) and the endpoint (leaf 7) lie on the
two halves of the trunk, whose balance sign-off's extraction reads worse at
FF. The grade's top now ends in the scripted ECO stage on the routed
database (``TOP_ECO=1`` by default for the grade, 5cb116e) with a hold
margin of 12 ps on the stage's own extraction. On the final layout it
changed 34 cells, added 31 and rerouted 68 nets, and raised the layout's
worst hold from +8.2 to +12.1 ps.

Flat timing across the hierarchy then found input port holds still short at
FF on both grades' ECO'd tops, where the hierarchical sign-off had passed
them (+3.5 and +4.6 ps): r27's top at -1.305 ps (TNS -2.373 ps,
u_l2_stop.fill_entry_q[20]/SI, a scan input path) and r28's at -0.004 ps
(l2_fill_data[127] to u_l2_stop.fill_entry_q[127]/D, whose reference
register u_client3.tag_id_q[1][0] is clocked 45 ps ahead of the endpoint at
FF). r28's miss had passed the check: the sessions wrote slacks to 0.1 ps,
and the summary took -0.0 for 0. The sessions now write 0.001 ps and the
summary refuses a negative WNS or TNS read from the text (6a82197, with
r28's session report as a case of ``flat-timing-fails``). The ECO's hold
margin went to 16 ps in both grades (bc2b07c), and both tops were signed
off again on the new layouts.

5. Sign-off
===========

Whole runs with ``--record``, each ``SIGNOFF PASS``:

==================  ==========  ======  ================  =================  ========
Configuration       Commit      Checks  Setup / hold      Power, drop        Run time
==================  ==========  ======  ================  =================  ========
ischia_slice        d0b306d     27      +14.4 / +5.9 ps   40.32 mW, 0.267%   32 min
ischia_slice_1ghz   d0b306d     27      +11.1 / +5.0 ps   45.54 mW, 0.296%   31 min
ischia_tl15         bc2b07c     29      +68.8 / +13.1 ps  342.85 mW, 0.516%  64 min
ischia_tl15_1ghz    af62719     29      +13.7 / +7.9 ps   385.07 mW, 0.582%  65 min
==================  ==========  ======  ================  =================  ========

Run times are those of the last check to end, with 7 cores each and two runs
side by side. Logic power (clock, sequential, combinational) is 5.51 mW at the slice (1.22,
2.37, 1.92) and 20.32 mW at the top (4.51, 6.81, 9.00) at 900 MHz, and 6.92 mW
(1.44, 3.14, 2.34) and 20.73 mW (5.00, 7.49, 8.24) in the grade. Coverage is
99.2% of lines and 99.4% of branches at the slice and 99.3% and 96.7% at the
top. The mutant draws caught 100% and 90% (control) at the slice and 96.7%
and 80% at the top. The slice's survivor in control logic is mutant 106, the
reset term of a ring stop inject entry's gate enable, known since r21; mutant
99 survived the whole run and is caught by the starve run's last case
(section 3). The top's survivors are those of release 1.2 (27, 92, 94, 97,
100); mutant 94 is the same gate enable, now at line 207.

6. Own checks
=============

``make -k signoff-checks`` and ``make -k signoff-checks GRADE=1ghz`` passed
in a clean clone at 1acbde7 on the whole runs' output. The balance and
hold-buffer figures are those of ``make clock-balance`` (with each top's
sign-off SS parasitics) and ``make hold-buffers``.

=============================================  ====================  ====================
Figure                                         r27 (900 MHz)         r28 (1.0 GHz)
=============================================  ====================  ====================
flat timing, setup (SS) / hold (FF)            +51.3 / +6.0 ps       +16.2 / +2.1 ps
worst ring hop, setup / hold (24 met)          +118.6 / +26.6 ps     +111.6 / +16.5 ps
IR sum at 1.25 times the workload, VDD / VSS   0.97 / 0.98%          1.06 / 1.10%
SLVT share, slice / top                        13.72 / 2.21%         16.91 / 3.52%
hold buffers, slice / top                      257 / 1,183           484 / 1,053
hold buffers at the top's input ports          699                   665
slice pin spread, sign-off's parasitics        11.0 ps (missed)      5.8 ps
stops against their slices                     -10.0 to +0.1 ps      -9.0 to -4.1 ps
trunk to u_slice0 (bound 279 ps)               296.1 ps              301.4 ps
=============================================  ====================  ====================

The 900 MHz trunk misses its balance targets on sign-off's parasitics, where
the layout's own extraction gave 4.3 ps of spread and stops within 8.1 ps:
u_slice5's pin is reached at 292.6 ps and u_slice7's at 303.6 ps, and client
0's ring registers lie 10.0 ps ahead of their slices (refused at the limit).
This is the first and only attempt on this layout; release 1.2's grade
showed the same kind of gap (``runs/13-top-clock-trunk.rst``, section 5).
The grade's trunk meets both targets here.

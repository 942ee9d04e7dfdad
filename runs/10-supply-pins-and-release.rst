============================================================
Run r21: the slice's supply pins, and both levels signed off
============================================================

1. What changed and why
=======================

Run r20 (commit 8b14c73) signed off the slice, and the top passed every
check but IR: 2.68% on VDD and 2.88% on VSS against its share of 2.0%. Run
r21 changes one thing in the layout, the slice's M6 supply pins (commit
ca4064b), and rebuilds both levels from an empty build folder in a clean
clone. The testbench, the flat timing check and the routed-netlist runs
changed alongside (section 5). Every other input of the layout is r20's.

2. Cause of the top's drop
==========================

Sign-off's drop analysis draws a hardened block's current at the middle of
each of its pin rectangles. The slice wrote each M6 supply strap as one
rectangle 170.4 um long, so the top drew each slice's 40.47 mW at 25 nodes
per rail, all at the slice's middle, and the current then ran along M6 to
the nearest M7 strap. Trial analyses of the r20 top (sign-off's script and
resistances, each slice at 40.47 mW, the top's own cells left out) located
the loss:

=====================================================  ==========
Trial on the r20 top, VDD                              Drop
=====================================================  ==========
as routed                                              2.67%
M6 taken as lossless                                   0.30%
M7 straps at 3.6 um pitch in place of 10.8 um          1.99%
M7 straps over each slice's middle, its own grid       2.34%
slice's M6 pins as rectangles of 10.8 um               0.49%
slice's M6 pins as rectangles of 5.4 um                0.43%
=====================================================  ==========

The slice's grid script now writes each M6 supply strap as pin rectangles
one top M7 pitch (10.8 um) long, 16 per strap, 800 in all, and fails when a
strap is left whole. The metal, the vias and the slice's own grid are the
same, and so is every cell and wire of both levels: the routed DEFs of r20
and r21 differ only in the slice's pin section. The top's grid generator
placed the same 4,328 vias between M6 and M7 on VDD over the segmented pins.
A trial on the top's floorplan and grid stages with the new slice view read
0.49% (r20's view: 2.67%), and sign-off's power and ir checks alone on the
rebuilt top read 0.495% and 0.517% before the whole runs started.

3. Whole runs
=============

Both levels were built by ``make`` in a clean clone at ca4064b, whose
checkout was then moved to 70d4f9a (testbench, flat timing, routed runs and
the pending list; no input of the layout changed, and ``make`` at 70d4f9a
rebuilt nothing). ``make signoff SIGNOFF_JOBS=14`` there ran the slice's
whole run, then the top's, each with ``--record``, and then the project's
own checks.

Both ended in ``SIGNOFF PASS``. The top's figures are r20's but for the
drop; sign-off's record in runs/signoff.csv came out unchanged.

================================  ==============  ==============
Figure (sign-off)                 Slice r21       Top r21
================================  ==============  ==============
Verdict                           PASS, 27        PASS, 29
Setup slack, SS                   +17.8 ps        +16.2 ps
Hold slack, FF                    +7.5 ps         +11.5 ps
Static drop VDD / VSS             0.265 / 0.267%  0.495 / 0.517%
Limit of the drop                 0.4%            2.0%
Workload power                    40.47 mW        342.0 mW
Clock skew                        50.9 ps         36.1 ps
DRC windows drawn, markers        44 of 216, 0    453 of 2,265, 0
Coverage, lines / branches        99.2 / 99.4%    99.3 / 96.5%
Mutants, all / control            96.7 / 95%      96.7 / 75%
Run time, 14 cores                32 min          60 min
================================  ==============  ==============

The top's run shared the machine with a rehearsal of the CI run on 4
threads. The drop at 1.25 times the workload, slice and top added
(``make check-ir-sum``), is 0.95% on VDD and 0.98% on VSS against 3%.

4. Worst paths
==============

The worst setup path at SS and hold path at FF of each level and mode, from
the sign-off runs' timing reports (slack in ns):

::

    Level  Mode     Check     Start                                             End                                               Slack
    =====  =======  ========  ================================================  ================================================  ======
    slice  func     setup SS  ring_cw_in_flit[146]                              u_ring_stop.ring_flit_q[0][63]$_SDFF_PP0_         0.0178
    slice  func     hold FF   u_wrapper.cw_out_update_q[93]$_SDFF_PP0_          u_wrapper.cw_out_update_q[81]$_SDFF_PP0_          0.0075
    slice  shift    setup SS  scan_lockup_0_end                                 scan_out[0]                                       0.9382
    slice  shift    hold FF   u_wrapper.cw_out_update_q[93]$_SDFF_PP0_          u_wrapper.cw_out_update_q[81]$_SDFF_PP0_          0.0075
    slice  capture  setup SS  ring_cw_in_flit[146]                              u_ring_stop.ring_flit_q[0][63]$_SDFF_PP0_         0.0178
    slice  capture  hold FF   u_wrapper.cw_out_update_q[93]$_SDFF_PP0_          u_wrapper.cw_out_update_q[81]$_SDFF_PP0_          0.0075
    slice  mbist    setup SS  ring_cw_in_flit[146]                              u_ring_stop.ring_flit_q[0][63]$_SDFF_PP0_         0.0178
    slice  mbist    hold FF   u_wrapper.cw_out_update_q[93]$_SDFF_PP0_          u_wrapper.cw_out_update_q[81]$_SDFF_PP0_          0.0075
    slice  extest   setup SS  ring_cw_in_flit[146]                              u_ring_stop.ring_flit_q[0][63]$_SDFF_PP0_         0.0178
    slice  extest   hold FF   u_wrapper.cw_out_update_q[93]$_SDFF_PP0_          u_wrapper.cw_out_update_q[81]$_SDFF_PP0_          0.0075
    top    func     setup SS  l2_fill_data[57]                                  u_l2_stop.fill_entry_q[57]$_DFFE_PP_              0.0162
    top    func     hold FF   u_client0.u_ring_stop.ring_flit_q[1][60]$_DFF_P_  u_client0.u_ring_stop.ring_flit_q[1][81]$_DFF_P_  0.0115
    top    shift    setup SS  core_rst_n                                        u_core_reset.u_sync.stage_q[0]$_DFF_P_            0.4655
    top    shift    hold FF   u_client0.u_ring_stop.ring_flit_q[1][60]$_DFF_P_  u_client0.u_ring_stop.ring_flit_q[1][81]$_DFF_P_  0.0115
    top    capture  setup SS  l2_fill_data[57]                                  u_l2_stop.fill_entry_q[57]$_DFFE_PP_              0.0162
    top    capture  hold FF   u_client0.u_ring_stop.ring_flit_q[1][60]$_DFF_P_  u_client0.u_ring_stop.ring_flit_q[1][81]$_DFF_P_  0.0115
    top    mbist    setup SS  l2_fill_data[57]                                  u_l2_stop.fill_entry_q[57]$_DFFE_PP_              0.0162
    top    mbist    hold FF   u_client0.u_ring_stop.ring_flit_q[1][60]$_DFF_P_  u_client0.u_ring_stop.ring_flit_q[1][81]$_DFF_P_  0.0115
    top    extest   setup SS  l2_fill_data[57]                                  u_l2_stop.fill_entry_q[57]$_DFFE_PP_              0.0162
    top    extest   hold FF   u_client0.u_ring_stop.ring_flit_q[1][60]$_DFF_P_  u_client0.u_ring_stop.ring_flit_q[1][81]$_DFF_P_  0.0115

The slice's worst setup path is the ring input to the stop's flit register,
as in r20 (sign-off's report, func, SS)::

                              0.7280    0.9345 ^ input external delay
     1    1.4949    0.0115    0.0030    0.9375 ^ ring_cw_in_flit[146] (in)
     1   13.9632    0.0705    0.0686    1.2048 v _31766_/Y (AO222x2_ASAP7_75t_SL)
                                        1.2134   data arrival time
                                        1.2312   data required time

5. Testbench and own checks
===========================

- The mshr run gained a check that a new miss never allocates ahead of the
  oldest refused miss once the twelfth listed miss is the oldest. It
  catches the top's mutant of the refused-miss list's entry 11, by hand in
  both simulators, on 2 of its 70 delay pairs.
- The other survivors were traced to behaviour that no port shows. The
  configuration node's reply register with its gate held open (mutant 94)
  loads from the bridge's reply register, which changes only when a reply
  arrives while the node waits for it, so the register holds the same value
  in every cycle in which it is read. The same gate held shut is caught by
  the registers run. A bounded formal comparison of 35 steps, run outside
  the repository, found no difference; that is not a proof.
- Flat timing keeps the clock gates' SE pins free of test_mode's case value
  and counts untimed registers, failing on any (section 6).
- The routed memory BIST plants a coupling fault in one chosen macro and
  passes only when that macro's flag alone rises; the routed interconnect
  test reports each of the 24 links with its captured signature.

6. Own checks on the routed netlists
====================================

``make -k signoff-checks`` after the whole runs, all passed:

- floorplan and chains of both levels; SLVT share 11.84% (slice) and 0.55%
  (top) against 32%; IR sum as above;
- four-state reset: 13 control outputs known in all 400 cycles;
- routed memory BIST of all 64 macros from the TAP, played from the test-mode
  setup sequence (8 s); a coupling fault in every macro raises every flag,
  and one in slice 5's data macro of way 2 raises that macro's flag alone (8
  s); the copy of the sequence with one short wait fails as it should;
- routed interconnect test: 22,896 link bits, 24 links each with its
  signature (88 s); with the stuck bit through C0, only the links S1 to C0
  and C0 to S0 fail (92 s);
- scan flush of all 72 chains, 200 bits each;
- flat timing of both levels in all five modes at SS and FF: all 24 hops
  meet, worst +125.5 ps setup (cw u_slice1 to u_client0, func and capture
  SS) and +28.0 ps hold (same hop, FF); 667 clock gate SE pins free in shift
  and capture, no register untimed in any session.

7. Release runs
===============

``signoff run --release`` records nothing and compares every recorded
figure with runs/signoff.csv, so it ran after the recorded whole runs, in the
same clone moved to 294112f (``make`` rebuilt nothing there), as ``make
signoff-release SIGNOFF_JOBS=14``. A first try with both ``--release`` and
``--record`` on one run was refused by the sign-off command, which wants the
record written by a run of its own.

============  ==============  ============  =================  ===========
Level         Verdict         Checks        Record compared    Time
============  ==============  ============  =================  ===========
ischia_slice  SIGNOFF PASS    28 passed     23 of 23 figures   24 min
ischia_tl15   SIGNOFF PASS    30 passed     24 of 24 figures   53 min
============  ==============  ============  =================  ===========

Commit 294112f is tagged v1.0.

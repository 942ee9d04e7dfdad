=================================================================
Run r18: rebuild from an empty folder and sign-off of both levels
=================================================================

1. Flow
=======

Run r18 takes the RTL and constraints of r16 through both levels to GDS and
the hand-off views, from an empty build folder, at commit f5a25b0. The one
change is in the scan stitching. In r16 the top's chain 0 began on a cfg_clk
flop of the configuration node, so scan_in[0] was timed to that flop against
the core_clk to cfg_clk crossing bound, and sign-off read 3.3 ps short in
every mode but shift. Every chain now opens on a flop of the largest clock
domain, and the other domains' flops follow it behind a lockup latch. The
slice has one clock domain, and its databases are the same as in r16 and r17.

The table gives the flow's figures at SS for setup and FF for hold, in ps.

=======  ======  =========  =======  =======  =========
Level    Stage   Setup      TNS      Hold     Cells
=======  ======  =========  =======  =======  =========
slice    place   +26.5      0.0      -8.2     30,830
slice    tree    -2.6       -17.4    +6.0     31,575
slice    final   -2.2       -15.6    +8.6     32,009
top      place   +98.6      0.0      +4.3     58,204
top      tree    +8.0       0.0      +6.5     60,025
top      final   +1.4       0.0      +9.1     63,598
=======  ======  =========  =======  =======  =========

On 8 threads the slice took about 10 minutes from synthesis to its views and
the top about 20 minutes to GDS.

2. Sign-off
===========

The slice's first whole run with ``--record`` passed every check but two
pending rows that no longer had anything to fail (gate-level simulation,
fixed in the testbench, and the record). With the rows removed, a second
whole run ended in ``SIGNOFF PASS`` and matched the recorded figures::

    PASS  setup/func/SS  0.007046 ns (at least 0), ring_ccw_in_flit[148] to u_ring_stop.ring_flit_q[1][8]$_SDFF_PP0_/D
    PASS  hold/func/FF   0.008406 ns (at least 0)
    PASS  drop/VDD       0.24486 % (at most 0.4)
    PASS  drop/VSS       0.24671 % (at most 0.4)
    PASS  lines          98.701 % (at least 90), 760 of 770 covered
    PASS  branches       98.873 % (at least 90), 351 of 355 covered
    PASS  all            86.667 % (at least 85), 26 of 30 caught
    PASS  control        75 % (at least 70), 15 of 20 caught
    PASS  record         23 of 23 items passed
    SIGNOFF PASS ischia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's whole run with ``--record`` passed 25 checks, among them setup and
hold in every mode and corner, LVS, equivalence with the RTL, gate-level
simulation, clocks (24 ps of skew, 13.6 ps of port skew) and mutants. It
failed two and left two open::

    PASS  setup/func/SS  0.003511 ns (at least 0), l2_req_ready to u_l2_stop.credit_due_q[6][0]$_DFFE_PP_/D
    PASS  hold/func/FF   0.008618 ns (at least 0)
    FAIL  drc            3 of 4 items passed
          fail rule/M4.W.3: 1280 of 'M4 vertical width may not be an even integer multiple of its minimum width'
          note: the deck ran on 477 of the die's 2385 windows
    FAIL  levels         ischia_slice: no run of its own has judged this GDS
    OPEN  power          power.macro_mw: fakeram_256x128 must be a macro of the layout
    OPEN  ir             (same)
    SIGNOFF FAIL ischia_tl15 (not signed off): 25 passed; failed: drc, levels; open: power, ir

The M4.W.3 markers are the M4 enclosures, 0.216 x 0.096 um, of the slice's
vias from its M5 straps down to the tag memories' M4 supply rails, which the
r16 grid added. In a real memory the enclosure lies inside the rail. The
kit's memories have no layout, so in the GDS the enclosure stands alone, and
its 96 nm edge is an even multiple of the 24 nm minimum width. The slice's
own run drew 46 of its 228 windows, none over these vias. A via with an M4
enclosure three minimum widths tall is the fix; it needs both levels routed
and signed off again and was not made in r18.

The top's run and the slice's second whole run overlapped, and the top's
levels check found no finished run of the slice. Run alone after the slice's
run had passed (``--only levels``, in a folder of its own), it passed.

3. Flat timing
==============

``make flat-timing FLAT_STAGE=routed`` timed the top's and each slice's
sign-off netlist and extracted parasitics together, one session per mode and
corner. It was run again on the same databases after the summary gained a
line per mode and corner, with the clock period and test pin values that
each session read, and the endpoints of every hop. Every mode meets at both
corners, and every one of the 24 hops has at least 166.7 ps of setup slack at
SS and 38.3 ps of hold slack at FF::

    mode     corner core_clk scan_en test_mode  setup WNS   hold WNS  worst setup endpoint / worst hold endpoint
    func     SS      1111.0       0         0        9.9       22.5  u_l2_stop.credit_due_q[6][0]$_DFFE_PP_/D / u_slice2/u_wrapper.cw_in_cell_q[109]$_DFFE_PP_/SI
    func     FF      1111.0       0         0      212.1        7.7  scan_out[15] / u_cfg_node.scratch_q[16]$_DFFE_PP_/D
    shift    SS     10000.0       1         1      484.5       22.5  u_core_reset.u_sync.stage_q[0]$_DFF_P_/D / u_slice2/u_wrapper.cw_in_cell_q[109]$_DFFE_PP_/SI
    shift    FF     10000.0       1         1      723.7        7.7  u_core_reset.u_sync.stage_q[0]$_DFF_P_/D / u_cfg_node.scratch_q[16]$_DFFE_PP_/D
    capture  SS      1111.0       0         1        9.9       22.5  u_l2_stop.credit_due_q[6][0]$_DFFE_PP_/D / u_slice2/u_wrapper.cw_in_cell_q[109]$_DFFE_PP_/SI
    capture  FF      1111.0       0         1      212.1        7.7  scan_out[15] / u_cfg_node.scratch_q[16]$_DFFE_PP_/D
    mbist    SS      1111.0       0         0        9.9       22.5  u_l2_stop.credit_due_q[6][0]$_DFFE_PP_/D / u_slice2/u_wrapper.cw_in_cell_q[109]$_DFFE_PP_/SI
    mbist    FF      1111.0       0         0      212.1        7.7  scan_out[15] / u_cfg_node.scratch_q[16]$_DFFE_PP_/D
    extest   SS      1111.0       0         0        9.9       22.5  u_l2_stop.credit_due_q[6][0]$_DFFE_PP_/D / u_slice2/u_wrapper.cw_in_cell_q[109]$_DFFE_PP_/SI
    extest   FF      1111.0       0         0      212.1        7.7  scan_out[15] / u_cfg_node.scratch_q[16]$_DFFE_PP_/D

    dir  from       to            setup (mode corner)        hold (mode corner)
    ccw  u_slice7   u_l2_stop     166.7 (func SS)            38.3 (func FF)
    cw   u_slice2   u_client1     253.3 (func SS)            39.9 (func FF)

All TNS figures are 0.0. The mbist and extest sessions give exactly the
func figures because their constraints are the same: the written SDC of
each mode equals func's byte for byte at both levels. Capture differs from
func only in test_mode held at 1, which forces the top's clock gates on and
moves none of the worst paths. The hop table of all 24 hops is in
``build/checks/flat_timing/summary.rpt``.

4. Netlist runs
===============

All on the routed netlists of both levels, with the kit's cell models. The
three BIST and interconnect runs were repeated with the testbench and macro
models of f899eb8, whose figures the table gives (the older testbench checked
15,264 link bits):

=========================  ============================================  ======
Target                     Result                                        Time
=========================  ============================================  ======
scan-shift                 8 slice chains, 200 bits each, all passed     short
scan-shift-top             72 chains of 820 to 1537 flops, all passed    short
routed-mbist               all 64 macros pass, BENCH PASS                17 s
routed-extest              17,808 link bits, 0 mismatches                169 s
routed-link-fault          3 mismatches on the stuck bit, named          188 s
xcheck-netlist             13 control outputs known for 400 cycles       7 s
=========================  ============================================  ======

The stuck bit is flit bit 100 of the C0 to S0 clockwise link, held at 1 on
the slice's input pin, which the test reports as S0's cw input bit 101 from
S1 (2 hops). Without it the same run passes, and the target then fails.

5. Not run or not met
=====================

The top's power and IR checks stop on the locked top limits, which give
memory power to macros inside the slices. The project's IR sum check
therefore has no top figure and fails.

=================================
Run r01: first placement, 37dc878
=================================

1. Result
=========

The first placement of both levels missed the clock. The worst paths were
read from the placement's setup reports.

====================  ===========  ===========  ==========================================
Level                 WNS (ps)     TNS (ps)     Worst path
====================  ===========  ===========  ==========================================
``ischia_slice``      -347.8       -15185.2     ``selectwir`` to ``wso``
``ischia_tl15``       -158.9       -108795.7    ``u_test.u_xtest.passthrough_pipe[2]`` to
                                                the client 0 ring stop
====================  ===========  ===========  ==========================================

2. Failing paths
================

The slice's worst path is combinational from the wrapper's ``selectwir`` input
to ``wso``, which the constraints give a hop's budget on both sides::

   555.50  555.50 ^ input external delay
     8.19  569.56 v _30264_/Y (INVx2_ASAP7_75t_SL)
    27.84  597.40 ^ _30265_/Y (OAI22x1_ASAP7_75t_SL)
   -347.81   slack (VIOLATED)

Next came the ring outputs (-78 ps). Each runs from a ring register through a
weak inverter, the wrapper's output mux and a buffer into the 60 fF port
load, with the mux select driven by one register across all 318 muxes::

    71.58   71.58 v u_ring_stop.ring_flit_q[0][45]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_L)
    65.26  136.84 ^ _29934_/Y (INVx1_ASAP7_75t_L)
    42.55  179.39 ^ _29936_/Y (AO22x1_ASAP7_75t_SL)
    96.37  322.68 ^ rebuffer2443/Y (BUFx5_ASAP7_75t_L)
   -78.20   slack (VIOLATED)

Inside the slice, a 32-bit counter of the configuration registers was built as
a ripple chain (-58 ps), and the eject decode of the ring stop selected the
152-bit inject FIFO mux (-27 ps). At the top, the extest passthrough level
fanned out to every bit of the client stops' ring registers.

3. Diagnosis and fix
====================

Placement ran electrical repair only, so no path was sized or buffered for
timing, and synthesis had relaxed the slice's clock around the ``wso`` path.
The ``wso`` path, the inject FIFO select and the passthrough fan-out were
handed to the RTL owners. The flow gained setup repair at placement, see
``02-placement-repair.rst``.

4. Not checked
==============

Hold and overflow were not recorded for this run, and no clock tree was built.

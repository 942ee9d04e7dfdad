===========================================
Runs r02 and r03: setup repair at placement
===========================================

1. Change
=========

Run r02 placed the slice with the revised ring stop and wrapper (the inject
FIFO no longer selects on the eject decode, ``wso`` leaves a register, and the
output mux selects come from one copy per 16 pins), with the flow unchanged.
Run r03 adds setup repair after electrical repair at placement, on the same
netlist. The top was repaired the same way on its first netlist.

2. Result
=========

The table gives the placed figures of the same netlists before and after.

====================  ==========  ==========  ===========  ===========  ========
Level, run            WNS (ps)    TNS (ps)    Cells        Cell area    SLVT
====================  ==========  ==========  ===========  ===========  ========
slice, r02            -41.8       -295.3      31,911       4,416.7      3.2%
slice, r03            +41.5       0.0         32,007       4,434.4      4.9%
top, r01              -158.9      -108,795.7  58,101       7,796.3      2.2%
top, r03              +111.2      0.0         54,741       7,598.6      1.8%
====================  ==========  ==========  ===========  ===========  ========

In r02 the ring outputs (-41.8 ps) and the ring inputs into the ring register
(-29.9 ps) failed. After repair the worst slice path is a ring output at
+41.5 ps, driven by a ``BUFx5`` sized for the 60 fF load, and the worst ring
input path meets by 53.7 ps. At the top the passthrough fan-out was buffered
and the repair removed 3,951 buffers of electrical repair, so the cell count
fell.

3. Decision
===========

Setup repair stays in both placement scripts. It used threshold swaps mostly,
and the SLVT share stayed far below the specification's 32%.

=================================================================
Runs r04 to r07: ring pin order and a band for the ring registers
=================================================================

1. Change
=========

The slice pins were in four quarters along the north edge: clockwise input,
counter-clockwise output, control pins, counter-clockwise input, clockwise
output. A clockwise bit therefore crossed 135 um between its input and output
pins and a counter-clockwise bit 50 um. From r04 on, each half of the edge
alternates the two links bit by bit (clockwise input and counter-clockwise
output in the west half, the reverse in the east half), so every bit of both
directions crosses 96 um.

Runs r04 to r06 also tried a placement region along the north edge under each
direction's output pins, holding the ring register, the wrapper output muxes,
their update stages and the mux select copies (487 cells a direction, a band
8.1 um deep). Run r06 held only the wrapper's output stage there.

2. Result
=========

All runs use the r02 netlist. Output and input are the worst slacks to the
ring output ports and from the ring input ports.

======  ===========================  ========  ========  ========  =========
Run     Placement                    WNS (ps)  Output    Input     TNS (ps)
======  ===========================  ========  ========  ========  =========
r02     quarters, no repair          -41.8     -41.8     -29.9     -295.3
r05     halves, band, no repair      -45.8     -9.9      -45.8     -4,972.9
r03     quarters                     +41.5     +41.5     +53.7     0.0
r04     halves, band                 +34.5     +34.5     +39.7     0.0
r06     halves, band for muxes only  +36.6     +36.6     +41.4     0.0
r07     halves                       +45.7     +45.7     +48.4     0.0
======  ===========================  ========  ========  ========  =========

Before repair, the band gained 32 ps at the outputs (r05 against r02) and lost
16 ps at the inputs, with sixteen times the TNS. The eject decode must then
reach a band 96 um from the header pins, and its select trees span the band.
After repair the band cost 7 to 11 ps at both sides.

3. Decision
===========

The alternating pin order is kept (r07) and the band is left out. The ring
registers still sit within 12 um of the north edge (7.4 um deep on average),
and setup repair sizes the output drivers for the band load.

4. Not checked
==============

These figures use ideal clocks at placement. The effect of the pin order on the
top's band routing was judged only by the hop timing of r07.

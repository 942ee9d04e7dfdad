===================================
Runs r08 and r10: MSHR depth sizing
===================================

1. Method
=========

The slice was placed at two MSHR depths from the same RTL: at 16, the
package's value (r07, r09), and at 8 in a scratch copy of the RTL with only
``MSHR_DEPTH`` changed (r08, r10). Each went through the flow from synthesis
to placement with the outline that its own synthesized area gives. The request
credits are 4 at both depths, so the top is the same netlist and keeps its
count.

2. Result
=========

The placed counts below leave out taps. The total counts eight slices and the
top.

=====  =====  ============  ============  ============  ==========
Runs   Depth  Slice cells   Top cells     Total         Over 216k
=====  =====  ============  ============  ============  ==========
r09    16     31,704        56,567        310,199       +44%
r10    8      29,476        56,567        292,375       +35%
r07    16     31,895        55,916        311,076       +44%
r08    8      29,785        55,916        294,196       +36%
=====  =====  ============  ============  ============  ==========

Each MSHR entry costs about 280 placed cells a slice (264 in r07 and r08,
before the ring stop change). Slack at placement was +42.2 ps at depth 16 and
+38.3 ps at depth 8.

3. Decision
===========

Depth 8, the least that the specification allows, comes nearest to 216,000
cells and is the one to set in the package. Even at depth 8 the placed total is
35% over, mostly at the top, which holds 56,567 cells against its estimate of
16,000.

4. Not checked
==============

Counts are from placement, before scan, the clock tree and hold repair, which
add cells.

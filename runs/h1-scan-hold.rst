=====================================
h1: hold buffers on the scan chains
=====================================

In release 1.1 one placed cell in seven is a hold buffer: 4,494 of the
partition's 29,699 and 7,451 of the top's 47,976 (``make cell-classes`` on
run r41's layouts). This run found where they sit and took away the cause
of most of them.

Where they are
==============

Each hold buffer chain was followed to the pin that it ends on, in r41's
routed partition netlist. 2,525 chains end on a scan flop's SI pin, 223 on
a D pin and 225 on other logic. At the top 4,221 of its 5,131 chains end on
SI. So the shift paths, not the paths between the levels or the fast
corner, need most of them.

We then timed every shift path of r41's partition in ``shift`` mode at FF,
from the sign-off's own database, parasitics and constraints, and split
them by where the chain's step runs in the clock tree:

.. list-table:: Shift paths into SI pins of r41's partition at FF
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - step of the chain
     - paths
     - hold buffers
     - slack without them, median (ps)
     - slack without them, under 0
   * - both flops under one leaf buffer
     - 2,810
     - 205
     - 21.9
     - 0
   * - under one clock gate, other leaves
     - 250
     - 24
     - 28.9
     - 2
   * - under two clock gates
     - 3,074
     - 3,132
     - 9.3
     - 552

The chains were stitched by location alone, so a chain stepped from a flop
under one clock gate to a flop under another about every second flop. The
tree builder balances the gated branches only coarsely, and the capture
clock then arrived up to 47 ps after the launch clock. With the 10 ps hold
uncertainty, the 15 ps margin of the flow's repair and the SI pin's 7 to
9 ps of hold time, that is more than the 26 to 64 ps clock-to-QN of the
scan flops.

Fix
===

``flow/scripts/scan_stitch.tcl`` (commit ``697f90b``) still cuts each
clock's flops into vertical bands, one a chain, and runs each chain north
along the west half of its band and back south along the east half. Inside
each half band it now keeps the flops of one clock gate, or of the root
clock, together, with the gates in the order of their mean position, so a
chain changes gate only once a gate.

On the 16-byte partition, from the same placement:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - after the clock tree
     - stitched by location
     - grouped by gate
   * - hold buffers
     - 2,805
     - 995
   * - scan wire, sum of net bounding boxes (mm)
     - 59.3
     - 72.4
   * - setup WNS at SS (ps)
     - 37.5
     - 36.9

The 13 mm of extra scan wire is 2% of the partition's routed wire. Routed
at 16 bytes (run l2), the partition holds 1,322 hold buffers among 21,225
placed cells, and the top (run t1) 3,540 among 42,553, against 4,494 and
7,451 at 32 bytes in release 1.1. The figures of the release's layouts are
in the README.

======================================================
r11 and r12: the partition at 52% starting utilization
======================================================

Runs r11 and r12 took the partition of commit ``1fea56a`` through global
route at the specification's starting utilization of 52%, with four threads,
to find out why run f1 had overflowed there and whether a floorplan change
would cure it. Both started from the same netlist; the outline is
150.984 x 180 um against 159.6 x 180 um at 44%.

r11 kept the logic strips' weights of the 44% layout (near 1.0, west pair
0.75, compare channel west 1.25, east 1.0, east pair 0.75). Global route
finished with 560 overflowing gcells, 428 of them vertical, and 521 of the
560 lay between x = 50 and 70 um: the strip between the west store pair and
the copies, where the pins of the second store column face those of both
copies (256 data bits each). The strips beside a single memory column had
none.

r12 moved width into that strip (weights 0.8, 0.6, 1.9, 1.1, 0.6; the
strip grows from 8.9 to about 12.8 um). Global route left 91 overflowing
gcells, against 378 for the 44% layout that routed clean in run r10, each
counted in the congestion report after the last repair; the router's
estimate of the die asking more than detailed route can fill stayed at 19 to
20%. Setup at global route read -104.8 ps on 79 endpoints, all from the
east store banks through one INVx1 with 35.7 fF into ``u_compare.equal_q``,
after repair had reached +30.8 ps before the hold buffers and the reroute.
The routed layout of the same floorplan (run r14) met setup by +24.1 ps
after the route stage's repair, with no router marker.

The weights of r12 and the 52% outline went into commit ``b60fcfa``.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Outline (um)
     - Overflow gcells after the last repair at global route
     - Setup at global route (ps)
   * - r10
     - 44%
     - 159.624 x 180
     - 378
     - +7.8
   * - r11
     - 52%, even strips
     - 150.984 x 180
     - 560
     - +37.5
   * - r12
     - 52%, wide compare strip
     - 150.984 x 180
     - 91
     - -104.8

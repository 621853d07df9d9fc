=========================================
l2: routing the partition at 16 bytes
=========================================

At 16 bytes the partition's cells shrink by a fifth, while its fourteen
memories and their pins do not. Sized to a starting utilization of 52%,
the partition became 143 to 144 um wide instead of 151 um, and it no
longer routed. Runs n0 to n3, e1, e2 and l1 were the attempts on the way, and
run l2 is the one that routed. All of them ran the partition's flow on 6
or 8 threads from the RTL of their commit.

What failed
===========

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - run
     - change
     - result
   * - n0
     - first build at 16 bytes, outline of release 1.1's script (144.072 um)
     - global route overflowed, 6,921 tracks over 115% around (62.7, 95.8)
   * - n1
     - scan chains grouped by clock gate (``runs/h1-scan-hold.rst``)
     - 1,810 fewer hold buffers, global route still overflowed there
   * - n2
     - compare channel's strip weight from 1.9 to 2.5
     - the hotspot moved to the pins of the lower copy, 2,234 congested
       gcells against 1,515
   * - n3
     - router capacity on M3 and M5 raised (adjustments 0.10 and 0)
     - the first route passed, the reroute after slew repair left 95
       tracks over
   * - e2
     - as n3, with the compare channel's density capped at 40%
     - global route overflowed, the cells pushed out crowded the other strips
   * - e1
     - as n3, on the new outline of run o1 (143.262 um)
     - global route passed, detailed routing stopped at 1,538 violations
       after its fourth round, every one of them between x = 50 and 70 um
   * - l1
     - a pin lane as a hard placement blockage over the rows
     - detailed placement refused the end caps and taps that the tap step
       had put under the blockage (DPL-0033)

Every failure sat in one place, the channel between the west store pair
(banks 2 and 3, pins east) and the two copies (pins west). The copies bring
about 1,000 pins to a 96 um edge, and the banks 540 more. At 32 bytes the
channel kept 9.9 um for cells, and at 16 it kept 7.0 um, so both columns'
pins had to escape through a strip of cells that was 30% narrower.

Fix
===

``flow/scripts/re_match_columns.tcl`` now keeps a lane of 74 sites
(3.996 um) beside the copies' halo, as tall as the copies with their halos.
The macro placement cuts the rows across it, so no cell, tap or end cap
stands there, and marks it with a hard placement blockage. The outline
script counts the lane out of the free area, as it does the memories'
halos, and so do ``scripts/targets.tcl`` and the floorplan check, which now
hold the starting utilization within 0.2 points of its target. The die
grows by the lane's area, to 145.476 x 180 um (26,186 um\ :sup:`2`, under
the 27,200 um\ :sup:`2` goal). The router's capacity settings were not
changed.

.. list-table:: Run l2 against run e1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - e1
     - l2
   * - die width (um)
     - 143.262
     - 145.476
   * - starting utilization (``scripts/targets.tcl``)
     - 52.07%
     - 52.05%
   * - die above routing capacity at global route
     - 21%, up to 142%
     - 12%, up to 139%
   * - setup WNS at global route (ps)
     - -58.6
     - +19.2
   * - detailed routing violations, last round
     - 1,538 (stopped)
     - 0 (after 8 rounds)
   * - setup and hold at the flow's final report (ps)
     - n.a.
     - +50.0 and +15.1
   * - placed cells
     - n.a.
     - 21,225

Counting the lane as free area, as a plain ratio over the core less the
memories and halos would, the starting utilization is 49.3%.

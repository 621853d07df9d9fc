=====================================
f1: first route of both levels to GDS
=====================================

Run f1 took both levels from placement through the clock tree, timing repair,
global and detailed route and the GDS merge, with the flow of commit
``ca518d9``. Four problems were met on the way, and each was fixed before the
figures below were taken.

The memory clock pins were first hung on a leaf net after the tree, which
clocked the far store banks 250 ps late and put some memories behind clock
gates. Each SRAM clock pin now gets its own buffer before the tree is built,
so the tree balances them with the registers. Global route of the partition
failed at the specification's 52% starting utilization, with a third of the
die over what detailed route can fill, because east-west wires can cross the
memory columns only on M5 and M6. The outline was set at 44%, which widens
the partition from 151 to 159.6 um. At the top about 7,500 spine cells spread
into the south channel under the inner partitions until soft blockages kept
them out, and the tree clocked the outer partitions 110 ps before the inner
ones until it was bounded to 40 ps of skew.

.. list-table::
   :header-rows: 1

   * - Stage
     - re_match WNS / TNS (ps)
     - re_match hold SS / FF (ps)
     - re_encoder WNS / TNS (ps)
     - re_encoder hold SS / FF (ps)
   * - placement
     - +47.6 / 0
     - -9.9 / -12.2
     - -47.4 / -309
     - -7.0 / -10.7
   * - clock tree
     - -80.1 / -490
     - +37.8 / +14.8
     - -75.9 / -2172
     - +28.2 / +4.8
   * - global route
     - -89.2 / -2149
     - +42.2 / +15.0
     - -69.7 / -87
     - +39.9 / +14.7
   * - detailed route
     - -62.4 / -637
     - +43.0 / +15.1
     - -11.0 / -12.3
     - +44.7 / +15.9

Detailed route left no DRC marker at either level. Twenty of the partition's
24 failing endpoints started at ``part_id``, which the partition then
registered. Measured on the routed layouts with extracted parasitics by
``scripts/clock_tree.tcl``, the latest clock sink was 428.8 ps against 590 ps
and the skew across both levels 71.5 ps against 100 ps. Flat timing
(``scripts/flat_timing.tcl``) found every bus between the spine and the
partitions meeting setup by 320 ps and hold at FF by 54 ps, and failed only on
the partitions' scan chains into the top's ``scan_out`` ports in functional
mode, which are now released from setup there.

Not run on f1: the sign-off command, IR drop at the bumps.

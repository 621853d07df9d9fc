==========================================
g2: both rails in every column of the top
==========================================

In run r44 the top's worst VDD drop was 1.97%, against 0.86% in release
1.1, at a node in the channel between the two east partitions. The top's
M6 straps were drawn at a fixed pitch and offset over the whole die, and
only what fell into each channel stayed, so that channel had one VDD piece
against 26 of VSS.

Change
======

Commits ``17eb289``, ``51301b9`` and ``a628d65`` draw the top's M6, M7 and
M8 from the placements of the partitions, their halos and the core area
(``flow/scripts/re_encoder_pdn.tcl`` and ``partition_columns.tcl``). The
specification's section Power grid and IR drop describes the result. The
partitions are now landed from M7, 27 vias on each of their 41 straps of a
net, because with M6 to M9 stacks pdngen keeps a channel's M8 1 um from the
partition's grid and the east channel could not reach a VDD M9 strap. After
pdngen the floorplan prints each column's pieces per rail
(``reports/.../2_4_channel_supplies.txt``) and stops when a net is missing or
the two rails' M6 or M7 counts differ. On the old grid's floorplan it
stopped with 7 faults.

With the new grid the clock gates' test-enable net reached a slew of
0.345 ns against the limit of 0.32 ns (0.314 ns in r44), since the flow holds
that net constant and its repair never sees it. The top now builds the
scan-enable and test-enable trees by location, as the partition does. The
worst slew is 0.267 ns, for 976 buffers.

.. list-table:: Pieces per column, VDD/VSS
   :header-rows: 1

   * - column
     - M6 before
     - M6 after
     - M7 before
     - M7 after
   * - west strip
     - 15/15
     - 41/41
     - 0/0
     - 1/1
   * - west channel
     - 9/26
     - 41/41
     - 0/0
     - 1/1
   * - spine column
     - 42/42
     - 41/41
     - 0/0
     - 7/7
   * - east channel
     - 1/26
     - 41/41
     - 0/0
     - 1/1
   * - east strip
     - 15/15
     - 41/41
     - 0/0
     - 1/1

The M6 lengths still differ between the rails (30.9 against 59.0 um in the
east channel), because pdngen trims each piece to its vias.

Result
======

The whole top sign-off ran on ``a628d65`` (release 1.2's RTL, 4 threads),
with the partition's own sign-off run again on the same partition build for
its power. Every check passed but ``record``, which compares against r44's
figures: cell area 7,132.5 against 6,936.4 um\ :sup:`2` and wire length
321,660 against 310,380 um, from the scan-enable trees.

.. list-table::
   :header-rows: 1

   * - figure
     - r44
     - g2
   * - worst drop VDD / VSS (sign-off IR)
     - 1.97% / 1.12%
     - 0.61% / 0.82%
   * - two-level A, VDD / VSS
     - 1.030% / 1.190%
     - 0.642% / 1.088%
   * - two-level B bound
     - 2.387% / 1.240%
     - 1.373% / 1.139%
   * - two-level C, partition cell
     - 1.294% / 0.877%
     - 0.731% / 0.750%
   * - two-level C, spine cell
     - 1.989% / 1.297%
     - 0.631% / 1.018%
   * - setup / hold (sign-off)
     - +30.1 / +17.5 ps
     - +37.7 / +17.4 ps

Both worst nodes now lie at the spine's south edge (348.6, 4 um), and the
east channel reads 0.16% on VDD. The router finished with no violation and
the sign-off's drc judged no marker on 276 of 1,380 windows. Markers of the
rules that stock blocks break and that are not judged rose from 153,247 to
277,428, mostly V7.M8.AUX.2 (6,067 to 121,557) and V6.M7.AUX.2 (0 to 10,448)
from square cuts on the new straps, while M8.W.2 fell from 3,057 to 0.

What the grid costs
===================

M7's global-route resource fell by 21.5% (3,482,057 to 2,733,902), almost
all of it over the partitions, where the top routes little: its M7 guides
there cover 264 um\ :sup:`2` against 137 in r44, and 27,345 in the spine.
M7 demand is 4.1% of capacity with no M7 overflow. The 5 overflowing gcells
(9 in r44) lie in the spine at x 341 to 351 um, as in r44.

Not done
========

The V6 and V7 arrays use square cuts, not the kit's bar cuts, which would
probably clear V6.M7.AUX.2. Two earlier sign-off runs of the grid lacked the
partition's power and are not counted. The grid with release 1.3's RTL is
judged in the sign-off of record.

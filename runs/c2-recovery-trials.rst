=====================================================
c2: trials of the layout recovery for release 1.4
=====================================================

Each trial put into one run every change that run c1's trace and gaps
justified at that point, from release 1.3's commit (``9d0e129``) and the
partition's and top's synthesized netlists of run r46, which no trial
changed. Both levels ran to the routed database (a partition in about
3 minutes, the top in about 4, at 6 to 8 threads), and
``scripts/added_cells.py`` counted the cells that the layout added. Slack is
the flow's own extraction after detailed route (the routed repair's view),
unless it says sign-off; "sign-off" figures come from ``signoff run
--only slack,power`` on the trial's build. The trials' builds were scratch
folders and are not kept; the settings that they tried are in the commits
of this release.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 8 42 13 13 12 12

   * - trial
     - changes (each on top of the trial named)
     - partition: repair + hold
     - top: repair + hold
     - block (4 partitions and the top)
     - partition setup / hold (ps)
   * - r46
     - release 1.3
     - 2,617 + 1,325
     - 2,704 + 2,892
     - 21,364
     - +66.0 / +14.5 sign-off
   * - a1
     - placement keeps no buffers of its timing-driven passes; delay cells
       allowed (port buffers then became delay cells); hold margins 0 ps
       before detailed route and 6 ps after; the clock tree's repair keeps
       the logic's form
     - 2,306 + 1,037
     - 2,864 + 1,333
     - 17,569
     - +47.7 / +6.8
   * - a2
     - a1, but placement keeps its buffers again; port buffers BUFx3;
       no crosstalk cures
     - 2,580 + 1,252
     - 1,981 + 1,251
     - 18,560
     - +65.0 / +10.4
   * - a3
     - a2, placement keeps no buffers; hold margin -1 ps before detailed
       route, 14 ps (partition) and 15 ps (top) after, misses only
     - 2,521 + 730
     - 1,783 + 959
     - 15,746
     - +52.4 / +14.1
   * - a4
     - a3 and memories clocked one level early
     - 2,515 + 448
     - 2,707 + 587
     - 15,146
     - +52.3 / +11.2 sign-off
   * - a5
     - a4 and SLVT cells allowed at both levels
     - 1,641 + 504
     - 1,675 + 758
     - 11,013
     - +58.7 / +14.1
   * - a6
     - a4, scan-enable leaves sized by slew, and repairs before detailed
       route that keep the logic's form (at global route too)
     - 2,534 + 353
     - not traced
     -
     - +71.1 / +4.2 (the routed repair's rounds were taken back)
   * - a7
     - a6 and SLVT
     - 2,079 + 542
     - not traced
     -
     - +44.6 / +14.1
   * - a8
     - a5 and scan-enable leaves sized by slew
     - 2,047 + 591
     - 1,935 + 422
     - 12,909
     - +73.7 / +11.8 sign-off
   * - a9
     - a8 and setup repair at global route of failing paths only
     - 1,564 + 634
     - 1,520 + 645
     - 10,957
     - +54.3 / +10.4 sign-off
   * - a10
     - a9, and the routed repair gives slack back for area (partition)
     - the round was taken back: it saved no area or cost slack
     -
     -
     -
   * - a11
     - a9, and power recovery after global route down to 20 ps of setup
       slack (partition)
     - 1,564 + 619: every step was taken back
     -
     -
     - +36.3 / +14.0
   * - a12
     - a9 without SLVT at either level
     - 2,300 + 455
     - 1,775 + 919
     - 13,714
     - +44.4 / +7.4 sign-off

Power
=====

The standard cells' power of the partition at the sign-off's corner (SS),
the sign-off's power less its memories' (``scripts/power_groups.py``):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - trial
     - clock tree
     - registers
     - combinational
     - leakage of all
     - standard cells
   * - r46
     - 1.500
     - 1.446
     - 2.705
     - 0.098
     - 5.651 mW
   * - a4
     - 1.545
     - 1.454
     - 2.511
     - 0.099
     - 5.510 mW
   * - a8 (SLVT)
     - 1.751
     - 1.459
     - 2.610
     - 0.153
     - 5.820 mW
   * - a9 (SLVT)
     - 1.754
     - 1.478
     - 2.711
     - 0.179
     - 5.943 mW
   * - a12
     - 1.571
     - 1.455
     - 2.469
     - 0.094
     - 5.496 mW

SLVT took the partition's setup repair from about 1,200 cells to 60 to 580
(2,041 SLVT cells, 10%, in a9), but it raised the partition's power above
release 1.3's: the repairs upsized clock gates to SLVT ``ICGx8DC`` (45
of them drew 0.125 mW in a8), the clock tree's top buffers grew, and
leakage nearly doubled. The recoveries that could have given that back
(a10, a11) changed nothing. Lower standard-cell power at each level is a
target of this release and the cell count has a fallback, so SLVT stays
out, and the release takes a12's settings, with the partition's routed
hold margin raised from 14 to 16 ps: in a12 the partition's sign-off hold
was 7.4 ps against the flow's 14.1, a gap of 6.7 ps, larger than r46's
5.4, and a9 gave 6.8 ps of routed gap and 9.0 ps of loss in flat timing.

Findings
========

* The counts move by several hundred cells from one trial to the next with
  changes that do not touch the cells concerned (a6 to a7, a8 to a9), so a
  single trial ranks ideas only when the gain is larger than that.
* In the partition, setup repair before the clock tree (placement setup,
  150 to 210 failing endpoints, the worst about -190 ps on the relay
  registers' paths to their far ports) and slew repair after placement
  (about 1,000 violations, mostly of nets that synthesis left with one
  weak driver across the memory columns, some with 100 to 280 loads) take
  about 2,000 cells in every trial without SLVT. Port buffers take 280 to
  380 a partition, and the sign-off's electrical check asks for a buffer
  on every port.
* At the top, setup repair at placement (560 to 1,200 failing endpoints,
  the worst near -150 ps in the spine's issue logic) takes 660 to 1,120
  cells.
* Limits not met: the target of at most 10,700 repair and hold cells for
  the block was reached only with SLVT (a9, 10,957, and a5, 11,013), whose
  power is above release 1.3's.

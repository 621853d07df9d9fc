=============================================
r48: sign-off of record of release 1.4
=============================================

Run r48 is one ``make signoff`` at 8 threads on a clean clone of commit
``c4a2722`` with an empty ``build/``, from 22:43 to 23:33 (50 minutes). It
carries the layout recovery of runs c1 and c2: derived hold margins, delay
cells for hold, no buffers kept from timing-driven placement, no crosstalk
cures, setup repair of failing paths only at global route, memories clocked
one level early and scan-enable leaves sized by slew. The RTL, the
constraints, the bench and the outlines are release 1.3's. Every step
passed::

  signoff of record: commit c4a2722, 8 threads
  flow-re_match            pass     150 s
  flow-re_encoder          pass     175 s
  signoff-re_match         pass     550 s  SIGNOFF PASS re_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  bump-feed-points         pass       1 s
  signoff-re_encoder       pass    1641 s  SIGNOFF PASS re_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  two-level-drop           pass     142 s
  cell-classes             pass       3 s
  added-cells              pass      14 s
  own-checks               pass      40 s
  margin-gaps              pass      50 s
  bench-seeds              pass      90 s
  views                    pass      42 s

``runs/signoff.csv`` holds r48's figures (commit ``fbfeedb``). The top's
synthesized netlist has 37,648 cells against 37,426 in r46, because it is
built against the new partition's timing view; its outline is r46's, as the
bump feed points, which must match the routed top, show.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r46 (release 1.3)
     - r48
   * - setup / hold, partition (sign-off)
     - +66.0 / +14.5 ps
     - +44.3 / +10.9 ps
   * - setup / hold, top (sign-off)
     - +20.2 / +17.6 ps
     - +29.8 / +12.8 ps
   * - flat timing, setup SS / hold FF
     - +10.7 / +15.2 ps
     - +28.2 / +12.5 ps
   * - partition ports in flat timing, setup SS / hold FF
     - +69.9 / +53.9 ps
     - +107.2 / +21.9 ps
   * - clock insertion and spread, both levels
     - 376.7 and 33.7 ps
     - 398.5 and 83.0 ps
   * - drop, partition VDD / VSS (sign-off)
     - 0.29% / 0.23%
     - 0.30% / 0.24%
   * - drop at the bumps, top VDD / VSS (sign-off)
     - 0.60% / 0.84%
     - 0.55% / 0.78%
   * - two-level: both grids as one (C), worst partition cell VDD / VSS
     - 0.75% / 0.75%
     - 0.75% / 0.72%
   * - two-level: abstract bound (A) and landing bound (B), VDD / VSS
     - A 0.64 / 1.09%, B 1.41 / 1.14%
     - A 0.65 / 1.10%, B 1.61 / 1.17%
   * - starting utilization, partition / spine column
     - 52.05% / 54.12%
     - 52.05% / 54.1%
   * - dies, partition / top
     - 26,186 / 132,140 um\ :sup:`2`
     - 26,186 / 132,140 um\ :sup:`2`
   * - placed cells, partition / top / block
     - 21,259 / 44,068 / 129,104
     - 20,418 / 40,783 / 122,455
   * - cell area, partition / top
     - 3,864.4 / 7,395.4 um\ :sup:`2`
     - 3,761.3 / 7,120.6 um\ :sup:`2`
   * - power at SS, partition / block
     - 47.11 / 208.65 mW
     - 46.99 / 208.03 mW
   * - SLVT share
     - 0%
     - 0%
   * - mutants, top (all / control)
     - 25 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - mutants, partition
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - ``make bench-seeds``
     - 720 of 720
     - 720 of 720

The clock spread across both levels grew from 33.7 to 83.0 ps, within the
100 ps limit: the memories are now clocked one level early, and the
earliest sinks (315.5 ps) are partition memories. In the top's mutants the
run set survivor 19 aside by rule and drew another, which was caught.

Slack that the recovery gives up: 21.7 ps of setup and 3.6 ps of hold in
the partition; at the top setup gained 9.6 ps and hold gave up 4.8 ps. In
flat timing setup gained 17.5 ps and hold gave up 2.7 ps.

Added cells
===========

``make cell-classes`` and ``make added-cells``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - class
     - r46 partition
     - r48 partition
     - r46 top
     - r48 top
     - r48 block (r46)
   * - timing repair
     - 2,617
     - 2,300
     - 2,704
     - 2,014
     - 11,214 (13,172)
   * - hold buffers
     - 1,325
     - 554
     - 2,892
     - 605
     - 2,821 (8,192)
   * - together
     - 3,942
     - 2,854
     - 5,596
     - 2,619
     - 14,035 (21,364)
   * - scan
     - 482
     - 244
     - 974
     - 563
     - 1,539 (2,902)
   * - clock tree
     - 299
     - 298
     - 333
     - 370
     - 1,562 (1,529)

By cause, in the partition: port buffering 326, slew and capacitance 963
(917 after placement, for 978 slew and 189 capacitance violations), setup
1,011 (1,007 at placement, for 160 failing endpoints), and hold on shift
paths 275, memory inputs 90, the boundary 3 and functional paths 186. At
the top: port buffering 251, slew and capacitance 492, setup 1,271 (1,120
at placement, for 924 failing endpoints), and hold on shift paths 427,
memory inputs 9, the boundary 43 and functional paths 126. Timing repair
and hold buffers together are 14,035 for the block, against the target of
10,700 (half of r46's 21,364); run c2 gives what limits them.

Power
=====

Standard-cell power, the sign-off's power less its memories' (and at the
top less the partitions'), ``make power-groups``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - group (mW, SS)
     - r46 partition
     - r48 partition
     - r46 top
     - r48 top
   * - clock tree
     - 1.500
     - 1.571
     - 2.805
     - 3.056
   * - registers
     - 1.446
     - 1.455
     - 7.330
     - 7.431
   * - combinational
     - 2.705
     - 2.473
     - 4.341
     - 3.866
   * - standard cells
     - 5.651
     - 5.499
     - 14.475
     - 14.352

The standard cells draw 2.7% less in the partition and 0.8% less at the
top. The combinational cells gave back 0.23 and 0.48 mW (hold buffers
0.195 to 0.031 and 0.198 to 0.030 mW); the clock trees took 0.07 and
0.25 mW more, at the top because the partition's own insertion grew and
the top's tree waits for it with more buffers (370 against 333).

Margin gaps of this run
=======================

``make margin-gaps`` on r48's own layouts (the method of run c1):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - hold at FF, stage less sign-off, largest (ps)
     - partition
     - top
     - margin set
   * - global route estimate
     - +17.4
     - +13.6
     - -1 (misses only)
   * - routed, the router's extraction
     - +9.2
     - +4.3
     -
   * - alone less in place (flat timing)
     - +8.8
     - +8.5
     -
   * - sum of the two above
     - 18.0
     - 12.8
     - 16 and 15

At the top the routed margin covers this run's sum. In the partition it
does not (18.0 against 16 ps): on its own layout the largest routed gap was
9.2 ps, against 5.4 in r46 and 6.8 in trial a9. No endpoint came near
failing, since the partition's hold at sign-off is +10.9 ps and flat timing
+12.5 ps, but the margin is a bound of three runs' worst cases, not a
guarantee. The slew ratios at global route give 19% (partition) and 15%
(top) for 99% of the pins, within the 20% margin, and the routed
extraction is within 3% and 1%.

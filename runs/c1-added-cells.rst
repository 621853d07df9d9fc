=====================================================
c1: where release 1.3's added cells come from
=====================================================

Release 1.3 places 129,104 cells, of which 103,179 are logic and registers
(``make cell-classes``, run r46). This run traced every other cell of both
routed levels of run r46 (commit ``6b2e404``, rebuilt from committed files
on an empty ``build/``) to the stage that made it and to what it fixes, and
measured how far each stage's view of hold, slew and capacitance lies from
the sign-off's. The trace is ``make added-cells`` (``scripts/added_cells.py``
over the instance lists of every saved stage and the stages' logs); the
measurement is ``make margin-gaps`` (``flow/scripts/endpoint_slack.tcl`` at
each stage, flat timing with every endpoint written, and
``scripts/margin_gaps.py``).

Trace
=====

A cell is put in the first stage whose database holds it, and in a class by
the name the step gave it. Hold cells are classed by the pin at the end of
their chain: a scan input (shift), a memory input, a path across the level's
boundary, or a functional path inside the level. Counts from run r46:

.. list-table:: Added cells of one partition (r46)
   :header-rows: 1
   :widths: 22 11 11 11 11 11 11 12

   * - class
     - global place
     - placement repair
     - placement setup
     - clock tree
     - global route
     - detailed route
     - total
   * - port buffering
     - 279
     - 0
     - 0
     - 0
     - 0
     - 0
     - 279
   * - slew and capacitance
     - 0
     - 63
     - 0
     - 15
     - 38
     - 1
     - 117
   * - setup
     - 1,319
     - 0
     - 203
     - 480
     - 215
     - 0
     - 2,220 (3 more at the floorplan)
   * - hold, shift
     - 0
     - 0
     - 1
     - 227
     - 95
     - 3
     - 326
   * - hold, memory input
     - 0
     - 0
     - 4
     - 331
     - 177
     - 0
     - 512
   * - hold, boundary
     - 0
     - 0
     - 0
     - 16
     - 3
     - 0
     - 19
   * - hold, functional
     - 0
     - 0
     - 0
     - 222
     - 245
     - 1
     - 468
   * - scan
     - 482
     - 0
     - 0
     - 0
     - 0
     - 0
     - 482

.. list-table:: Added cells of the top (r46)
   :header-rows: 1
   :widths: 22 11 11 11 11 11 11 12

   * - class
     - global place
     - placement repair
     - placement setup
     - clock tree
     - global route
     - detailed route
     - total
   * - port buffering
     - 258
     - 0
     - 9
     - 0
     - 0
     - 0
     - 267
   * - slew and capacitance
     - 0
     - 31
     - 0
     - 13
     - 401
     - 0
     - 445
   * - setup
     - 1,366
     - 0
     - 332
     - 187
     - 103
     - 0
     - 1,988
   * - hold, shift
     - 0
     - 0
     - 0
     - 279
     - 100
     - 595
     - 974
   * - hold, memory input
     - 0
     - 0
     - 9
     - 903
     - 136
     - 2
     - 1,050
   * - hold, boundary
     - 0
     - 0
     - 0
     - 40
     - 409
     - 0
     - 449
   * - hold, functional
     - 0
     - 0
     - 0
     - 191
     - 100
     - 128
     - 419
   * - scan
     - 974
     - 0
     - 0
     - 0
     - 0
     - 0
     - 974

(The top's four wire-length buffers at global route are left out of the
table; timing repair is 2,617 in the partition and 2,704 at the top, hold
1,325 and 2,892, as ``make cell-classes`` counts them.)

What the stages' logs say before each repair:

* Timing-driven global placement kept the buffers of its repair passes at
  30% and 18% overflow: 1,319 in the partition and 1,366 at the top, named
  as setup repair.
* After the clock tree the partition had no setup violation, and
  its repair still rebuilt 353 cones of logic and resized 2,038 cells for
  slack and area: 480 of the setup cells above. It found 493 endpoints
  missing the 15 ps hold margin and added 796 hold buffers.
* At the top's global route the repair found 85 slew violations, and its
  log counts 539 nets into or over the partitions whose edges it sharpened
  against crosstalk, which no sign-off check asks for; it added 401
  buffers.
* Hold buffers were BUFx2 and BUFx4 cells (the platform bars every ``*xp*``
  cell, delay cells among them), so an endpoint short by 30 ps took two or
  three.
* The memory inputs ask 50 ps of hold (the fakeram views): 512 of the
  partition's hold cells and 1,050 of the top's sit on them. Their setup
  slack at sign-off is large: 194 ps or more on ``wd_in``, 107 on
  ``addr_in``, 74.5 on ``ce_in`` (partition, trial a3 of run c2, flow's
  extraction).
* The scan-enable trees (482 and 974 cells) kept every scan-enable pin under
  64 ps of slew at sign-off but six in the partition, against a 320 ps
  limit: they are larger than any limit needs.

Gaps
====

Every endpoint's hold slack at FF as the repair of each stage sees it
(the flow's constraints, both corners loaded, the stage's parasitics),
against the sign-off's (the smaller of ``func`` and ``shift``), on the
endpoints within 40 ps of failing at sign-off; a positive gap is a stage
that reads more slack than sign-off:

.. list-table:: Hold at FF, stage less sign-off (ps), r46
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - stage, level (endpoints)
     - median
     - 1%
     - 99%
     - largest
   * - clock tree, placement estimate, partition (5,942)
     - 0.0
     - -15.3
     - +11.9
     - +53.2
   * - global route estimate, partition
     - +0.5
     - -6.4
     - +8.9
     - +22.8
   * - routed, the router's extraction, partition
     - +0.6
     - -2.4
     - +3.1
     - +5.4
   * - routed, the sign-off's parasitics, partition
     - 0.0
     - -2.6
     - +0.1
     - +1.0
   * - partition alone less in place (flat timing, 47,348)
     - -0.6
     - -98.7
     - +0.3
     - +7.8
   * - clock tree, placement estimate, top (12,793)
     - +0.2
     - -15.3
     - +8.3
     - +30.8
   * - global route estimate, top
     - +0.4
     - -14.4
     - +4.1
     - +10.7
   * - routed, the router's extraction, top
     - +0.6
     - -0.9
     - +3.6
     - +5.6
   * - routed, the sign-off's parasitics, top
     - 0.0
     - -0.7
     - +0.6
     - +1.0
   * - top alone less in place (flat timing, 25,586)
     - -0.6
     - -3.6
     - +1.4
     - +9.3

The flow's own session on the sign-off's parasitics agrees with the
sign-off to 1 ps, so the gaps are the estimates' and the extraction's.
Slew, the sign-off's over the stage's, on pins over 120 ps at sign-off:

.. list-table:: Slew, sign-off over stage, r46
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - stage, level (pins)
     - median
     - 1%
     - 99%
     - largest
   * - clock tree, placement estimate, partition (6,285)
     - 1.167
     - 0.637
     - 1.894
     - 3.011
   * - global route estimate, partition
     - 0.967
     - 0.783
     - 1.235
     - 2.274
   * - routed, the router's extraction, partition
     - 0.976
     - 0.934
     - 1.033
     - 1.069
   * - clock tree, placement estimate, top (2,680)
     - 1.024
     - 0.858
     - 1.329
     - 1.428
   * - global route estimate, top
     - 0.987
     - 0.910
     - 1.229
     - 1.354
   * - routed, the router's extraction, top
     - 0.970
     - 0.940
     - 1.039
     - 1.097

The capacitance ratios came with the script's later version and are in the
record of the release's own run (r48). The margins that the specification
derives from these figures are in *Melilite-RE encoder specification*,
section Sizes and margins.

=======================================================
Two-level static drop: the partition cells at the top
=======================================================

The sign-off's IR check at the top ties each ``re_match`` placement's supply
pins to one node, and the partition's own check holds all 41 of its M6 pins
of each net at the supply. Neither sees a partition cell through the top's
grid, so until now the drop at a partition cell was taken as the sum of the
two figures (1.2% on VDD and 1.4% on VSS in runs r26 and r32). This record
is the project's own analysis of both levels, ``scripts/two_level_drop.py``
(``make two-level-drop``, commit ``22f881f``), on the layouts and the
sign-off power of run r35 at SS, 0.63 V. It ran as ``make two-level-drop``
with ``LEVELS_BUILD`` set to r35's kept build, on one thread, in 430 s. The
requirement is 3% per rail. The sections from Method to Not analysed are
that run's. Run g1 repeats the analysis with the top's grid landing on
every partition strap, and the last section gives it on release 1.2's
layouts at 16 bytes, from the sign-off of record r44.

Method
======

The script builds each supply net's grid from the routed DEFs: every special
wire split at each via, cell tap and feed point, and every via as its cuts
in parallel. Resistance is the kit's. The technology LEF gives the layer
order, widths, fixed vias and cut classes but no resistance, so the sheet
resistance comes from the kit's RC script (per-micron figure times the
layer's minimum width) and matches the sign-off's own list. M8 and M9 have
no figure there and take M7's 0.401 ohm/sq, as the sign-off's check does. A
bar cut counts as the number of cuts its cut class gives, so a 216 x 24 nm
V4 cut counts 8. Without that the partition's drop came out at twice the
sign-off's for typical cells.

The supply enters at the bump feed points of ``signoff/re_encoder_bumps.toml``
(from ``scripts/bump_sources.py``, as the sign-off's check takes them), each
held at the supply over a square of its M9 strap's width. The loads are the
sign-off's power at SS:

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Where it is drawn
   * - spine instances
     - 20.489
     - each cell at its M1 rail, the two staging memories along their pins
   * - each ``re_match``
     - 48.108
     - see the analyses below
   * - whole top
     - 212.923
     - the sign-off's figure, equal to the two rows above (checked)

The partition's 48.108 mW is its own sign-off run's figure, which the top's
sign-off carries for each copy. It is the figure itself, not a bound. Inside
the partition the power of each instance comes from the partition's power
report, plus the 0.18 mW per 256x128 memory of its configuration, and these
add up to 48.108 mW (checked). The script also checks that the DEFs and the
abstract it reads are the files that both sign-off runs judged. The grids
are solved by conjugate gradients with a Jacobi preconditioner, to a
relative residual of 1e-9.

We ran three analyses on each rail:

A. The top's grid with each partition's current spread over the pin pieces
   of its abstract in proportion to their length, pins untied, then the
   partition's own sign-off drop added. This is the method first asked for.
B. The partition's grid fed only at the points where the top's vias land on
   its M6 straps, which gives its worst drop and the current of each
   landing, and the top's grid with those currents at the landings. Every
   partition cell is then at most the worst landing's drop plus the
   partition's drop with ideal landings, because a cell's voltage takes the
   landing voltages as a weighted mean.
C. Both levels as one grid: the partition's own special wiring drawn into
   each of the four placements (two mirrored), with the partition's cells and
   memories at their power.

What the top reaches
====================

The top lands on 13 of the 41 M6 straps of each net, with 377 stacks per
net and partition (13 rows of 29). The other 28 straps are fed only through
the partition's M5 straps. This changes two things. In A, the pieces of the
unlanded straps reach no source in the top's grid, so the current goes to the
676 of the 2,132 pieces that it does reach. Also, the partition's own figure
holds all 41 straps at the supply, which the top does not do. Fed at its
landings alone, the partition's worst drop is 1.34% on VDD and 1.33% on VSS,
against 0.31% and 0.28% with all straps ideal, at its top-left corner
(1.912, 177.65 in its own frame), 20 um above the last landed strap. So A's
sum is not a bound for this layout.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure, % of 0.63 V
     - VDD
     - VSS
   * - top, sign-off of run r35 (pins tied)
     - 0.850
     - 1.152
   * - top, ours with the pins tied
     - 0.850
     - 1.241
   * - A: worst reached pin piece
     - 0.900
     - 1.220
   * - A: plus the partition's own 0.327 and 0.270
     - 1.226
     - 1.490
   * - B: partition fed at its landings
     - 1.341
     - 1.328
   * - B: worst landing at the top
     - 1.980
     - 2.527
   * - B: bound for any partition cell
     - 3.310
     - 3.843
   * - C: worst partition cell
     - 2.304
     - 2.583
   * - C: worst spine cell
     - 0.860
     - 1.293

The worst partition cells of C lie at the top-left corner of each partition,
at (311.936, 187.680) in ``u_match_west_inner`` on VDD (14.51 mV) and at
(560.488, 187.296) in ``u_match_east_outer`` on VSS (16.27 mV). Both rails
are under 3%, by 0.70 and 0.42 points, and the script passes. Bound B is
over 3% on both rails, because the partition's worst corner and its most
loaded landings (the top row, up to 1.0 mA a stack) sit together at the top
edge, and B adds the two worsts as if they were independent. C needs no
assumed split of the current between the levels, so we take C as the figure
and B as a bound that does not close by itself.

Cross-checks with the sign-off
==============================

With each partition's pins tied, as the sign-off does, our worst VDD node is
the sign-off's, clkbuf_leaf_15 at (384.048, 4.05), at 5.356 mV against
5.355 mV. On VSS ours is 7.816 mV against 7.258 mV, in the same cells at the
spine's south edge, and over the 47,182 powered spine cells ours is 8%
higher at the median, with a correlation of 0.993. At the tied partition
nodes ours is lower, 0.35% to 0.38% on VDD and 0.40% to 0.42% on VSS against
the sign-off's 0.41% to 0.45% and 0.50% to 0.54%. The sign-off gives one
voltage per placement, and its output does not show how it joins the pin
shapes to that node, so this 0.5 to 0.7 mV was not traced further. The
partition alone with all 41 straps ideal gives 0.311% on VDD and 0.278% on
VSS against the sign-off's 0.327% and 0.270%, with the same worst VDD cell
(clkbuf_memory_u_store_g_bank_2 at (57.132, 177.39)).

Where both analyses carry the same load, in the spine's cells and in the
partition alone, ours is therefore within 8% of the sign-off's, mostly above
it. C's margin on VSS is 14% of its figure.

Bad inputs
==========

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``--scale-partition u_match_east_inner=2``, VSS
     - C for that partition from 2.087% to 4.173%, the others within 0.001
       points, FAIL (exit 1)
   * - the top's DEF without its SPECIALNETS section
     - ``no SPECIALNETS section`` (exit 2)
   * - one special-wiring line with a stray ``)``
     - ``DEF line 392822: net VDD: unparsed word ')'`` (exit 2)
   * - the partition DEF now in ``build/``, rebuilt since r35
     - ``... is not the re_match.def that the sign-off run ... judged`` (exit 2)

``make script-tests`` runs ten tests on a made-up top with two partitions,
one mirrored. They check the drop at each cell against the sum of the
resistances on its path, the doubled partition, the limit, a missing section,
a number that cannot be read, an unparsed line, a partition that the top
never reaches, a changed layout, the eight orientations and the removal of a
whole strap drawn again in pieces.

Not analysed
============

- Dynamic drop, current density, and corners other than SS.
- The current split between a partition's landings in B, which is the one of
  ideal landings. C has no such split.
- The memories' current, which comes from their typical-only views and is
  drawn evenly along their pins. Cells draw their current at their centre.
- M8 and M9 at M7's sheet resistance, and the top's pin shapes on M9, which
  lie on its straps and were not added again.
- The layout now in ``build/``. Its partition was rebuilt after r35, so the
  figures here hold for r35's layouts only (read from that run's build).

g1: the top's grid on every strap
=================================

Commit ``afa92f9`` changes the partitions' part of the top's grid
(``flow/scripts/re_encoder_pdn.tcl``). In r35 and r41, pdngen left out every
M6-to-M9 stack whose M8 pad would have fallen under one of the top's 1.6 um
M8 straps (10 um pitch) or within about 1 um of one, and only 13 of the 41
M6 straps of each net were clear. Each placement now has a grid of its own.
Its M8 straps lie only in the 3.648 um gaps between the partition's strap
pairs, 1.548 um wide and 1.05 um clear of the pins on both sides, with the
two nets taking the gaps in turn (20 straps a net). They are placed from
the abstract's pins, so they follow the outline and orientation of each
placement. Per unit height this is 0.172 um of M8 a net, against 0.16 um
before. ``flow/scripts/partition_landings.tcl`` runs after pdngen in the
floorplan and stops the flow if any strap has no via.

How it ran
----------

No layout of both levels exists at the width of 16 bytes yet. The partition
built at 16 bytes in this branch stopped in global route with congestion
(33% of the die over capacity, near its memory columns) at the current
outline, which is being resized separately. So g1 is release 1.1's routed top of run r41,
at 32 bytes, with the new grid in place of the old one and the signal wiring
kept as it was:

#. The router read r41's ``6_final.odb``, ran ``pdngen -ripup`` and built the
   grid of commit ``afa92f9``, then wrote the database and the DEF. Outside
   the special nets and vias, the DEF differs from r41's only in 24 routing
   blockage lines over the partitions, which r41's final DEF leaves out.
#. ``signoff run signoff/re_encoder.toml --only power,grid,ir -j 4`` ran on
   a copy of commit ``7cb731f`` (release 1.1), with that DEF, r41's
   netlists and partition views, r41's partition sign-off beside it and a
   GDS merged from the new DEF. power, grid and ir passed.
#. ``make two-level-drop`` ran with ``LEVELS_BUILD`` set to that build, on
   one thread, in 517 s. It needed commit ``2ed807a`` first (see below).

Landings, counted by ``partition_landings.tcl`` on the rebuilt database:

.. list-table::
   :header-rows: 1

   * - Grid
     - Straps a net and placement
     - Straps landed
     - Stacks a net and placement
     - Stacks a strap
   * - r41
     - 41
     - 13
     - 377
     - 0 or 29
   * - g1
     - 41
     - 41
     - 1,189
     - 29

This holds for both nets in all four placements, the two mirrored ones
included. The check writes one line a strap, for example::

    instance               orient net    strap y (own, um)   strap y (top, um)   vias
    u_match_west_inner     MY    VDD      1.920     2.208    11.952    12.240     29
    u_match_west_inner     MY    VDD    174.720   175.008   184.752   185.040     29
    u_match_west_inner     MY    VSS      1.536     1.824    11.568    11.856     29

The flow's own grid step (``do-2_4_floorplan_pdn``) ran on r41's floorplan
with the config of this branch, once with the new grid script, which passed,
and once with the old one, where the check stopped the step::

    partition_landings: 328 straps in 4 placements, 224 without a landing
    partition_landings: 224 of 328 partition supply straps have no landing from the top's grid

It fails in the same way on r41's final database. On r41's floorplan with
two placements turned to ``MX`` and ``R180``, the new grid again landed on
all 328 straps. The partition's floorplan at 16 bytes has the same 41
straps a net at the same heights, 143.2 um long against 150.1 um, so it
should take 27 or 28 stacks a strap.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, % of 0.63 V
     - VDD r41
     - VDD g1
     - VSS r41
     - VSS g1
   * - top, sign-off (pins tied)
     - 0.862
     - 0.861
     - 1.111
     - 1.084
   * - A: worst reached pin piece
     - 0.901
     - 0.579
     - 1.221
     - 0.945
   * - A: plus the partition's own 0.236 and 0.349
     - 1.136
     - 0.814
     - 1.570
     - 1.294
   * - B: partition fed at its landings
     - 1.296
     - 0.288
     - 1.286
     - 0.339
   * - B: worst landing at the top
     - 1.958
     - 1.823
     - 2.506
     - 2.097
   * - B: bound for any partition cell
     - 3.245
     - 2.109
     - 3.781
     - 2.432
   * - C: worst partition cell
     - 2.212
     - 1.109
     - 2.478
     - 1.435
   * - C: worst spine cell
     - 0.876
     - 0.878
     - 1.264
     - 1.274

Fed at the top's landings, the partition now drops 0.29% on VDD and 0.34%
on VSS, close to its drop with every pin ideal (0.27% and 0.32%) and inside
its 0.5% share. Bound B and C are under 3% on both rails. The worst cells
of C are at (311.936, 187.680) in ``u_match_west_inner`` on VDD (6.99 mV)
and at (560.488, 187.296) in ``u_match_east_outer`` on VSS (9.04 mV), at the
same top-left corners as before. With the old grid these corners were 20 um
above the last landed strap. The spine's cells are unchanged within 0.01
points, as expected from a change over the partitions only.

One via stack of the new grid lies inside ``u_match_east_outer``'s outline
without standing on a pin. A VSS strap of the core grid in the 5.4 um
channel between the two east partitions (y = 10.32 um) runs 0.428 um over
the partition's south-west corner to an M9 strap, and takes its stack there.
The partition has no M6 within 1.2 um of that corner. The drop script took
every top via with its foot on M6 inside an outline as a landing, and
stopped on this one (``source 0 at (0.266, 0.288) on M6 lies on no VSS
wire``). Commit ``2ed807a`` counts only vias on a pin of the net as
landings, reports the others as the top's own (here exactly one), and adds
a test with such a via, on which the old script stopped in the same way.
``make script-tests`` now runs eleven tests, all passing.

Routing cost
------------

The new stacks add M7 pads over the partitions: 19,026 against 6,032 in
r41 (two a stack). They all sit under the top's M9 straps, whose columns
held stacks in r41 already, and r41's routed top has no M7 signal wire over
any partition. We routed r41's clock-tree layout
(``4_cts.odb``) globally twice, with the flow's layer adjustment and
blockages, once with its own grid and once with the new one built in its
place:

.. list-table::
   :header-rows: 1

   * - Global route of r41's 4_cts
     - old grid
     - new grid
   * - M7 resources, raw
     - 3,701,000
     - 3,622,424
   * - M7 resources, derated
     - 2,493,688
     - 2,441,550
   * - M7 demand
     - 64,215
     - 64,215
   * - M7 overflow
     - 0
     - 0
   * - total wirelength
     - 395,145 um
     - 395,145 um

The new landings take 2.1% of M7's capacity, all of it over the partitions,
where the top routes nothing on M7. The route guides of the two runs are
identical byte for byte, and so are their congestion reports, each with the
same two gcells one track over, both in the spine, at (366.5, 60.4) and
(365.4, 100.9).

Not done in g1
--------------

- A layout at 16 bytes. The figures hold for release 1.1's layouts with the
  new grid, and the partition at 16 bytes is narrower, so it will have
  fewer stacks a strap (about one for each 5.2 um of width).
- A routed top with the new grid. Its signal wiring is r41's, not routed
  again, and only power, grid, ir and drc of the sign-off ran on it.
- DRC beyond the sign-off's draw. ``signoff run ... --only drc -j 3`` on the
  GDS merged from the rebuilt DEF passed in 3,081 s. It ran on the same 288
  of 1,440 windows as r41, about 130 of them over a partition, and found
  164,054 markers in the rules that stock blocks break, against r41's
  159,355. In every window that differs from r41's the whole difference
  lies in two of those rules, V7.M8.AUX.2 and M8.W.2, at the V7 cuts and
  the narrow M8 pads of the added stacks. No window covered the channel strap
  over ``u_match_east_outer``'s corner.
- Everything listed under Not analysed above.

Release 1.2 at 16 bytes (r44)
=============================

``make signoff`` runs ``make two-level-drop`` on the layouts and power that
both levels' sign-off runs judged. In run r44 (commit ``613538b``) it ran on
the routed layouts of 16 bytes, with the top's grid landing on all 41 M6
straps of each net in every placement, and passed. The same figures came
out of run r43 on the same layouts. The report is
``build/two_level_drop/report.txt``; the figures are in % of 0.63 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - top, sign-off (pins tied), worst node
     - 1.981
     - 1.214
   * - partition, sign-off (all pins ideal)
     - 0.288
     - 0.233
   * - A: worst reached pin piece, untied
     - 0.742
     - 0.957
   * - A: plus the partition's own drop
     - 1.030
     - 1.190
   * - B: partition fed at its landings
     - 0.281
     - 0.243
   * - B: bound for any partition cell
     - 2.387
     - 1.240
   * - C: worst partition cell
     - 1.294
     - 0.877
   * - C: worst spine cell
     - 1.989
     - 1.297

The partition takes 1,107 stacks a net in the two east placements and 1,148
in the two west ones on VDD, and 1,148 in all four on VSS, 27 or 28 a strap.
Fed there, it drops 0.28% and 0.24%, inside its 0.5% share, and method B and
method C are under 3% on both rails. Bound B on VDD is set by the east
placements' landing at (541.280, 184.896), 2.11%, whose node lies near the
top's worst node. The top's worst VDD node, 1.98% in this analysis and
1.97% in the sign-off's, lies at (535.005, 136.890) on a repair buffer in the
channel between the two east partitions; in release 1.1 the top's worst
drop was 0.86% on VDD. In r43's routed DEF that channel's one VDD M5 strap
(x = 533.352 um) meets a single VDD M6 piece over the channel's height,
against 26 M6 pieces of VSS there. The nearest VDD M9 straps stand at
530.88 and 536.08 um, 1.6 um wide, and the channel's M6 stops 1 um short of
each partition (532.7 to 536.1 um), so the VDD strap is fed through that
piece and its ends. Read from the DEF; no change of the grid was tried. No via of the top's grid
stands inside a partition's outline off a pin in this layout: the check
reports none.


Release 1.3 (r46)
=================

Run r46 (commit ``6b2e404``) ran the check on release 1.3's layouts, with
the top's grid of run g2: both rails in every channel, edge strip and over
the spine column, and the partitions landed from M7 on all 41 straps of
each net, 1,107 vias a net and placement. It passed in 138 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - top, sign-off (pins tied), worst node
     - 0.598
     - 0.903
   * - partition, sign-off (all pins ideal)
     - 0.288
     - 0.234
   * - A: worst reached pin piece, untied
     - 0.350
     - 0.857
   * - A: plus the partition's own drop
     - 0.639
     - 1.090
   * - B: partition fed at its landings
     - 0.282
     - 0.242
   * - B: bound for any partition cell
     - 1.407
     - 1.140
   * - C: worst partition cell
     - 0.745
     - 0.750
   * - C: worst spine cell
     - 0.622
     - 1.002

Every figure fell against r44, most of all on VDD, where the east channel
had held one VDD M6 piece. The worst nodes of both rails now lie at the
spine's south edge near x = 353.5 um, under the ingress pins.

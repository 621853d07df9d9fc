=====================
Melilite-RE bus plan
=====================

The four ``re_match`` placements hang off the spine in two chains, spine to
inner partition to outer partition, one chain to the west and one to the
east. Every bus between the spine and a partition leaves a register and
lands on a register, and the inner partition relays the outer partition's
traffic through itself, so no bus path is longer than one hop. The stations
and cycle counts are those of the *Melilite-RE encoder specification*,
section Bus plan and latency. The routed layouts add where each bus runs,
how much wire it takes and how much slack it has.

The measured figures come from run f1 (commit ``ca518d9``), from the final
DEF, netlist and extracted SPEF of both levels.

Floorplan as routed
===================

The die is 739.6 x 191.2 um and each partition is 159.6 x 180 um, larger
than the first estimates in the specification. The partitions sit on one
row at y = 10.0 um, above the south channel.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - placement
     - x (um)
     - orientation
     - neighbours
   * - ``u_match_west_outer``
     - 1.1
     - MY
     - 1.1 um to the die edge, 5.4 um channel to the west inner
   * - ``u_match_west_inner``
     - 166.1
     - MY
     - spine column (88.1 um with its channels) to the east
   * - ``u_match_east_inner``
     - 413.9
     - R0
     - spine column to the west
   * - ``u_match_east_outer``
     - 578.9
     - R0
     - 5.4 um channel to the east inner, 1.1 um to the die edge

Inside the master the bus pins are on M4, on the near edge (x = 0) and the
far edge (x = 159.6 um), stacked by bus from the south.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - bus
     - near edge pins
     - far edge pins
     - y (um)
   * - reset
     - ``rst_n``
     - ``relay_rst_n``
     - 3.1
   * - ``anc``
     - ``anc_in``
     - ``anc_out``
     - 3.9 to 39.8
   * - ``bc``
     - ``bc_in``
     - ``bc_out``
     - 40.6 to 98.6
   * - ``res``, own and relayed in
     - ``res_out``
     - ``relay_res_in``
     - 99.4 to 137.7
   * - ``res``, relayed out
     - ``relay_res_out``
     -
     - 138.5 to 176.9

The clock, ``part_id`` and the scan ports are on M5 at the centre of the
south edge (x = 68.7 to 88.9 um).

Stations and latency
====================

Latency is in cycles of ``clk`` from the sending register to the receiving
register named in the second column. We traced every hop in the routed
netlists, and each one starts at the named register and ends at the next,
with only buffers and inverters between them at the top.

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 12 12 12

   * - bus
     - stations
     - west outer
     - west inner
     - east inner
     - east outer
   * - ``bc`` (72)
     - ``u_spine.bc_*_q``, inner ``u_relay.bc_data_q`` and
       ``bc_control_q``, outer the same
     - 2
     - 1
     - 1
     - 2
   * - ``anc`` (45)
     - ``u_spine.u_operations.u_issue.op_q``, inner
       ``u_relay.anc_fields_q`` and ``anc_valid_q``, outer the same
     - 2
     - 1
     - 1
     - 2
   * - ``res`` (48)
     - partition ``res_out`` register, then for the outer the inner
       ``u_relay.res_fields_q`` and ``res_valid_q``, and for the inner
       ``u_collect.west_station[0]``, ``[1]`` (or ``east_station``), both
       ending in ``u_collect.result``
     - 2
     - 3
     - 3
     - 2
   * - reset
     - ``u_spine.part_rst_n_q``, inner ``u_relay.rst``, outer the same
     - 2
     - 1
     - 1
     - 2
   * - anchor to result
     - ``op_q`` to ``u_collect.result``
     - 11
     - 11
     - 11
     - 11
   * - scan (8 chains)
     - every flop of the chain, in ``shift`` at 100 MHz
     - 768
     - 768
     - 768
     - 768

The clock has no stations. Its insertion at SS, without OCV derates, is
given per placement as the earliest and latest sink in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * -
     - west outer
     - west inner
     - east inner
     - east outer
     - spine
   * - earliest sink
     - 364.8
     - 363.5
     - 357.3
     - 363.6
     - 410.8
   * - latest sink
     - 426.9
     - 425.6
     - 419.5
     - 425.7
     - 428.8

Each partition chain holds 767 or 768 flops. The spine's ``clk`` chains
hold 1,397 or 1,398 flops and its ``pclk`` chain 48.

Layers and routed length
========================

Lengths are routed wire summed per layer over the nets of each bus. A bus
is followed from the partition pin back to its sending register, or
forward to its receiving registers, through every buffer and inverter on
the way. Wire inside a partition is the same in all four placements,
because they share one layout.

At the top, the feed from the spine to the inner partitions runs east-west
on M6 with M4 and M5, and takes M7 for its north-south runs inside the
spine column. The hop from an inner to an outer partition crosses the
5.4 um channel on M4, pin to pin, with a buffer on some bits.

.. list-table:: Top level, routed length in um
   :header-rows: 1
   :widths: 26 12 12 12 12 26

   * - segment
     - west outer
     - west inner
     - east inner
     - east outer
     - main layers
   * - ``bc``, spine to inner
     -
     - 6,018
     - 6,254
     -
     - M6 (66%), M4, M5
   * - ``bc``, inner to outer
     - 401
     -
     -
     - 385
     - M4 (about 75%), M2
   * - ``anc``, spine to inner
     -
     - 3,834
     - 6,090
     -
     - M6 (51%), M7, M4, M5
   * - ``anc``, inner to outer
     - 258
     -
     -
     - 243
     - M4 (about 70%), M2
   * - ``res``, own result to the spine
     -
     - 679
     - 1,025
     -
     - M5, M3, M4
   * - ``res``, relayed result to the spine
     -
     - 718
     - 769
     -
     - M4, M3, M6
   * - ``res``, outer to inner
     - 259
     -
     -
     - 259
     - M4 (85%)
   * - reset, spine to inner
     -
     - 69
     - 121
     -
     - M6, M7
   * - reset, inner to outer
     - 6
     -
     -
     - 5
     - M4, M2
   * - clock, root pin to the partition pin
     - 454
     - 454
     - 440
     - 440
     - M6 (97%)
   * - scan, ``scan_in``, ``scan_en`` and ``scan_mode`` in
     - 3,462
     - 1,881
     - 1,768
     - 3,347
     - M6, M4, M5
   * - scan, ``scan_out`` back
     - 2,618
     - 1,333
     - 866
     - 2,155
     - M6, M4

The two inner partitions share much of their feed. Of the ``bc`` feed,
4,441 um is common to both sides and 7,831 um is the whole tree. The ``anc``
feed to the west is wholly part of the east tree (6,090 um in all), and the
clock trunk to the four pins is 748 um in all. Some spine logic hangs on
the first net of each feed (25 pins on ``bc`` and 31 on ``anc``), so these
figures are a slight upper bound on the bus itself.

The outer partitions' ``relay_res_in`` pins are tied low by cells that were
placed in the south channel near the die corners. Their wires run about
100 um north along the 1.1 um strip beside the outer partition, about
6.0 mm of tie wire at each outer placement. Tie cells beside the far edge
would remove it.

Inside the partition the relay wires use M5 and M6 far more than M4. In
the table, "in" runs from the near-edge pin to the input register (or the
gate in front of it) and "out" from the register to the far-edge pin.

.. list-table:: Inside the partition, routed length in um
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - relay
     - total
     - per bit
     - other loads
     - layers
   * - ``bc`` in
     - 6,841
     - 95
     - 0
     - M5 2,709, M6 2,546, M3 703, M4 682, M2 202
   * - ``bc`` out
     - 14,326
     - 199
     - 341
     - M6 7,127, M5 4,052, M3 1,483, M4 1,060, M2 604
   * - ``anc`` in
     - 1,728
     - 38
     - 0
     - M6 707, M5 393, M4 278, M2 186, M3 164
   * - ``anc`` out
     - 8,325
     - 185
     - 190
     - M6 4,725, M5 1,520, M4 1,266, M3 425, M2 390
   * - ``relay_res_in`` to ``res_fields_q``
     - 7,289
     - 152
     - 0
     - M6 2,819, M5 2,394, M4 1,192, M3 640, M2 244
   * - ``res_fields_q`` to ``relay_res_out``
     - 5,523
     - 115
     - 48
     - M6 2,898, M5 1,738, M4 534, M3 186, M2 166
   * - own ``res_out``
     - 1,111
     - 23
     - 48
     - M6 488, M3 192, M5 186, M2 135, M4 110
   * - reset in
     - 60
     - 60
     - 0
     - M6, M4, M5
   * - reset out
     - 136
     - 136
     - 4
     - M6 115

"Other loads" counts the pins on those nets that are not part of the relay.
The relay registers also feed the partition's own pipeline, so the "out"
figures include that fan-out and overstate the crossing itself. Note that
the relay registers are not kept at the near edge. The ``bc`` registers lie
between x = 12 and 97 um over the whole height, and the ``res`` relay
registers between x = 16 and 134 um, so each relayed bit crosses the
partition in two legs of varying length.

Slack
=====

Worst slack in ps through each placement's bus pins, in mode ``func``,
from flat timing with both levels' extracted parasitics and propagated
clocks. Setup is at SS with 5% OCV and hold at SS and FF. A path through
the pins of an inner partition's far edge is the hop to the outer
partition, so it is listed under the outer placement.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 18

   * - bus, setup / hold SS / hold FF
     - west outer
     - west inner
     - east inner
     - east outer
   * - ``bc``
     - 368 / 249 / 117
     - 405 / 207 / 94
     - 388 / 199 / 89
     - 374 / 244 / 113
   * - ``anc``
     - 421 / 248 / 120
     - 338 / 215 / 91
     - 320 / 274 / 121
     - 427 / 243 / 116
   * - ``res``, own result
     - 463 / 176 / 78
     - 522 / 240 / 98
     - 479 / 245 / 97
     - 458 / 181 / 83
   * - ``res``, relayed result
     -
     - 530 / 134 / 54
     - 490 / 152 / 61
     -
   * - reset
     - 455 / 330 / 142
     - 548 / 246 / 107
     - 443 / 331 / 143
     - 460 / 326 / 138
   * - ``scan_in``
     - 93 / 149 / 74
     - 150 / 111 / 48
     - 149 / 112 / 50
     - 90 / 145 / 76
   * - ``scan_out``
     - -34 / 282 / 145
     - -20 / 242 / 107
     - 69 / 223 / 94
     - -5 / 275 / 131

Every bus between the levels meets setup by at least 320 ps and hold at FF
by at least 54 ps. The worst of them is the relayed result from an inner
partition to the spine's result register, with 54 ps of hold at FF. The
relay hop across the inner partition, which the specification names as the
longest bus path, keeps 368 ps of setup.

The only failures are on ``scan_out`` in ``func``, where the last flop of
each chain is timed to the port against the 500 ps output budget. In
``shift`` at 100 MHz the same paths have about 9 ns of slack.

Clock
=====

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - measured (ps)
     - limit (ps)
     - result
   * - insertion, latest sink (spine)
     - 428.8
     - 590
     - met
   * - skew over both levels
     - 71.5
     - 100
     - met
   * - spread inside each partition
     - 62.2
     - 40 budgeted
     - over
   * - spread inside the spine
     - 18.1
     - 40 budgeted
     - met

The partition's spread is over its share of the budget. The total skew is
set by the earliest partition sink against the latest spine sink, and it
still meets its limit.

Not measured
============

The following were not measured on run f1:

* Crosstalk. Slack comes from one extracted RC corner with no coupling
  analysis.
* The memories, which have typical timing views only, so every path into
  or out of an SRAM is an estimate at SS and FF.
* The latency in cycles, which was checked as register-to-register hops in
  the routed netlists but not simulated end to end on them.
* The length of the clock tree inside the partition and of the wires
  beyond the first station of each bus.

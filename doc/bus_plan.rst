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

The measured figures come from run r22 (commit ``d07d42c``), from the final
DEF, netlist and extracted SPEF of both levels.

Floorplan as routed
===================

The die is 716.04 x 191.16 um and each partition is 150.984 x 180 um, larger
than the first estimates in the specification. The partitions sit on one
row at y = 10.03 um, above the south channel.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - placement
     - x (um)
     - orientation
     - neighbours
   * - ``u_match_west_outer``
     - 6.48
     - MY
     - 5.4 um row strip and 1.08 um margin to the die edge, 5.4 um channel
       to the west inner
   * - ``u_match_west_inner``
     - 162.864
     - MY
     - spine column (88.344 um with its channels) to the east
   * - ``u_match_east_inner``
     - 402.192
     - R0
     - spine column to the west
   * - ``u_match_east_outer``
     - 558.576
     - R0
     - 5.4 um channel to the east inner, 5.4 um row strip and 1.08 um
       margin to the die edge

Inside the master the bus pins are on M4, on the near edge (x = 0) and the
far edge (x = 150.984 um), stacked by bus from the south.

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
south edge (x = 64.4 to 84.6 um).

Stations and latency
====================

Latency is in cycles of ``clk`` from the sending register to the receiving
register named in the second column. We traced every hop in the routed
netlists, and each one starts at the named register and ends at the next,
with only buffers and inverters between them at the top. The one exception
is the valid bit of ``res``, which also passes the synchronous-reset gate of
its spine register.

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
     - 355.9
     - 357.2
     - 343.0
     - 354.1
     - 377.9
   * - latest sink
     - 400.4
     - 401.7
     - 387.5
     - 398.6
     - 399.0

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
5.4 um channel pin to pin, mostly on M4, although about a third of the
``bc`` bits and a quarter to a third of the ``anc`` bits cross on M6. The
channel holds buffers on one ``bc`` bit, four ``anc`` bits and 25 of the 48
``res`` bits.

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
     - 6,040
     - 6,260
     -
     - M6 (67%), M4, M5
   * - ``bc``, inner to outer
     - 391
     -
     -
     - 391
     - M4 (61 to 70%), M6
   * - ``anc``, spine to inner
     -
     - 4,597
     - 6,376
     -
     - M6 (41 to 51%), M7, M5, M4
   * - ``anc``, inner to outer
     - 246
     -
     -
     - 244
     - M4 (66 to 76%), M6
   * - ``res``, own result to the spine
     -
     - 778
     - 966
     -
     - M5 (55%), M3, M4
   * - ``res``, relayed result to the spine
     -
     - 667
     - 656
     -
     - M6, M4, M3
   * - ``res``, outer to inner
     - 256
     -
     -
     - 258
     - M4 (about 80%), M2
   * - ``relay_res_in`` tie
     - 59
     -
     -
     - 60
     - M2
   * - reset, spine to inner
     -
     - 93
     - 17
     -
     - M6, M4
   * - reset, inner to outer
     - 5
     -
     -
     - 5
     - M4
   * - clock, root pin to the partition pin
     - 416
     - 415
     - 364
     - 364
     - M6 (about 94%)
   * - scan, ``scan_in``, ``scan_en`` and ``scan_mode`` in
     - 3,298
     - 1,795
     - 1,606
     - 3,107
     - M6, M4, M7
   * - scan, ``scan_out`` back
     - 2,514
     - 1,299
     - 831
     - 2,051
     - M4, M6, M2

The two inner partitions share much of their feed. Of the ``bc`` feed,
4,779 um is common to both sides and 7,521 um is the whole tree. All but
66 um of the ``anc`` feed to the west is part of the east tree (6,442 um in
all), and the clock trunk to the four pins is 708 um in all. Some spine
logic hangs on the first net of each feed (30 pins on ``bc`` and 19 on
``anc``), so these figures are a slight upper bound on the bus itself.

The outer partitions' ``relay_res_in`` pins are tied low by one tie cell a
pin, placed in the row strip beside the outer partition's far edge and
level with its pin. No tie wire is longer than 1.5 um, and each outer
placement has about 60 um of it, nearly all on M2.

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
     - 3,162
     - 44
     - 0
     - M5 1,267, M6 948, M3 468, M4 330, M2 149
   * - ``bc`` out
     - 15,112
     - 210
     - 371
     - M6 8,956, M5 4,048, M4 963, M3 868, M2 277
   * - ``anc`` in
     - 2,133
     - 47
     - 0
     - M6 901, M5 750, M3 272, M4 119, M2 91
   * - ``anc`` out
     - 8,933
     - 199
     - 138
     - M6 5,238, M5 2,323, M4 728, M3 504, M2 140
   * - ``relay_res_in`` to ``res_fields_q``
     - 8,131
     - 169
     - 0
     - M6 5,027, M5 2,080, M4 532, M3 434, M2 59
   * - ``res_fields_q`` to ``relay_res_out``
     - 3,612
     - 75
     - 48
     - M6 1,291, M5 1,245, M3 670, M4 250, M2 157
   * - own ``res_out``
     - 2,642
     - 55
     - 48
     - M5 1,104, M3 696, M6 546, M4 201, M2 96
   * - reset in
     - 24
     - 24
     - 0
     - M4, M2, M3
   * - reset out
     - 138
     - 138
     - 3
     - M6 62, M4 50

"Other loads" counts the pins on those nets that are not part of the relay.
The relay registers also feed the partition's own pipeline, so the "out"
figures include that fan-out and overstate the crossing itself. Note that
the relay registers are not kept at the near edge. The ``bc`` registers lie
between x = 12 and 98 um, from y = 5 to 142 um, and the ``res`` relay
registers between x = 12 and 143 um over the whole height, so each relayed
bit crosses the partition in two legs of varying length.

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
     - 451 / 253 / 120
     - 427 / 202 / 80
     - 401 / 200 / 89
     - 463 / 242 / 108
   * - ``anc``
     - 419 / 260 / 130
     - 381 / 203 / 82
     - 351 / 265 / 114
     - 432 / 249 / 118
   * - ``res``, own result
     - 423 / 168 / 77
     - 586 / 96 / 47
     - 522 / 107 / 45
     - 412 / 180 / 90
   * - ``res``, relayed result
     -
     - 586 / 109 / 42
     - 522 / 123 / 45
     -
   * - reset
     - 552 / 257 / 125
     - 496 / 290 / 120
     - 561 / 222 / 91
     - 564 / 245 / 113
   * - ``scan_in``
     - 112 / 154 / 74
     - 133 / 104 / 37
     - 138 / 111 / 50
     - 105 / 138 / 68
   * - ``scan_out``
     - n/a / 308 / 148
     - n/a / 212 / 96
     - n/a / 164 / 60
     - n/a / 260 / 117

Every bus between the levels meets setup by at least 351 ps and hold at FF
by at least 42 ps. The worst of them is the relayed result from an inner
partition to the spine's result register, with 42 ps of hold at FF. The
relay hop across the inner partition, which the specification names as the
longest bus path, keeps 419 ps of setup.

Nothing fails. ``scan_out`` has no setup check in ``func``, because the
tester reads it only while shifting, and in ``shift`` at 100 MHz its paths
have about 8.9 ns of slack. Over the whole design the worst slacks are
33 ps of setup at SS and 15 ps of hold at FF, both on paths within one
level.

Clock
=====

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - measured (ps)
     - limit (ps)
     - result
   * - insertion, latest sink (west inner)
     - 401.7
     - 590
     - met
   * - skew over both levels
     - 58.7
     - 100
     - met
   * - spread inside each partition
     - 44.5
     - 40 budgeted
     - over
   * - spread inside the spine
     - 21.1
     - 40 budgeted
     - met

The partition's spread is still over its share of the budget. The total
skew is set by the earliest sink in the east inner partition against the
latest in the west inner partition, and it meets its limit.

Not measured
============

The following were not measured on run r22:

* Crosstalk. Slack comes from one extracted RC corner with no coupling
  analysis.
* The memories, which have typical timing views only, so every path into
  or out of an SRAM is an estimate at SS and FF.
* The latency in cycles, which was checked as register-to-register hops in
  the routed netlists but not simulated end to end on them.
* The length of the clock tree inside the partition and of the wires
  beyond the first station of each bus.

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
how much wire it takes and how much margin each hop has.

The floorplan and the pin positions are those of release 1.3, built at an
extension width of 16 bytes. They were read from the routed DEF of its
sign-off of record, run r46, and the partition's abstract of run e1m6, which
r46 rebuilds. All other figures come from run r26
(commit ``3507515``) on the 32-byte design, from the routed DEF and netlists
of both levels and from the project's own flat timing and clock tree checks
on them (``make -f tools/checks.mk checks``). Run r32, the sign-off of record
of release 1.0 on commit ``92a44e4``, rebuilt the same layouts cell for
cell, and its own checks gave the same flat timing and clock figures. They
have not been measured again at 16 bytes.

Floorplan as routed
===================

The die is 691.254 x 191.16 um in release 1.3 (run r46) and each partition is 145.476 x 180 um, larger
than the first estimates in the specification. At 32 bytes, in run r26, they
were 716.04 and 150.984 um wide. The partitions sit on one row at
y = 10.032 um, above the south channel.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - placement
     - x (um)
     - orientation
     - neighbours
   * - ``u_match_west_outer``
     - 6.516
     - MY
     - 5.436 um row strip and 1.08 um margin to the die edge, 5.388 um
       channel to the west inner
   * - ``u_match_west_inner``
     - 157.380
     - MY
     - spine column (85.608 um to the east inner) to the east
   * - ``u_match_east_inner``
     - 388.464
     - R0
     - spine column to the west
   * - ``u_match_east_outer``
     - 539.328
     - R0
     - 5.436 um channel to the east inner, 5.364 um row strip and 1.08 um
       margin to the die edge

The outline script plans 5.4 um channels and row strips and an 85.590 um
spine column. The macro placement then snaps the west partitions and the
east outer one onto the top's routing tracks, which moves them 0.024 to
0.036 um east of their planned places. The DEF writes the orientations MY
and R0 as FN and N.

Inside the master the bus pins are on M4, on the near edge (x = 0) and the
far edge (x = 145.476 um), stacked by bus from the south at a pitch of
0.816 um. A relayed bit leaves the far edge at the height at which it
enters the near edge.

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
     - 3.084
   * - ``anc``
     - ``anc_in``
     - ``anc_out``
     - 3.900 to 39.804
   * - ``bc``
     - ``bc_in``
     - ``bc_out``
     - 40.620 to 98.556
   * - ``res``, own and relayed in
     - ``res_out``
     - ``relay_res_in``
     - 99.372 to 137.724
   * - ``res``, relayed out
     - ``relay_res_out``
     -
     - 138.540 to 176.892

The clock, ``part_id`` and the scan ports are on M5 at the centre of the
south edge (x = 61.644 to 81.804 um, ``clk`` at 72.732 um). The partition
keeps its own M6 out of a 0.5 um band along that edge, so that its wiring
reaches these pins on M5 and leaves room for the top's vias onto them.

Stations and latency
====================

Latency is in cycles of ``clk`` from the sending register to the receiving
register named in the second column. The hops were traced in run r26's
routed DEFs. At the top each one starts at the named register or partition
pin and ends at the next, with only buffers and inverters between them. The
one exception is the valid bit of ``res``, which also passes the
synchronous-reset gate (an AND2) in front of its spine register. Inside the
partition the four control bits of ``bc`` and the valid bits of ``anc`` and
of the relayed ``res`` pass the same kind of gate in front of their input
registers.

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
     - ``u_spine.bc_data_q``, ``bc_bytes_q``, ``bc_start_q``,
       ``bc_end_q``, ``bc_valid_q`` and ``slot_q``, inner
       ``u_relay.bc_data_q`` and ``bc_control_q``, outer the same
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

The anchor-to-result latency is the one that every run of the sign-off's
bench measured in run r26, 11 cycles from every partition with no spread.
The bench runs on the RTL, and the same runs pass on the synthesized and
the routed netlists. Each partition's chains hold 767 or 768 flops, so a
full load takes 768 shift cycles. The spine's ``clk`` chains hold 1,397 or
1,398 flops and its ``pclk`` chain 48.

The clock has no stations. Its insertion at SS, without OCV derates, is
given per placement as the earliest and latest sink in ps. The top's tree
reaches the four partition clock pins between 131.1 and 145.7 ps (the
top's final stage report).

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
     - 355.8
     - 357.1
     - 343.0
     - 354.1
     - 377.9
   * - latest sink
     - 400.4
     - 401.7
     - 387.5
     - 398.6
     - 399.0

Layers and routed length
========================

Lengths are routed wire summed per layer over the nets of each bus. A bus
is followed from the partition pin back to its sending register, or
forward to its receiving registers, through every buffer and inverter on
the way. Wire inside a partition is the same in all four placements,
because they share one layout. The lengths were read from run r26's routed
DEFs by a short script that is not part of the project. At the top they
are within 1 um a segment of those of run r22.

At the top, the feed from the spine to the inner partitions runs east-west
on M6 with M4 and M5, and takes M7 for some north-south runs inside the
spine column. The hop from an inner to an outer partition crosses the
5.4 um channel pin to pin, mostly on M4, although 26 or 27 of the 72
``bc`` bits and 10 to 13 of the 45 ``anc`` bits cross on M6. The
channel holds buffers on one ``bc`` bit, four ``anc`` bits and 25 of the
48 ``res`` bits, on both sides.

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
     - 6,039
     - 6,260
     -
     - M6 (67%), M4, M5
   * - ``bc``, inner to outer
     - 391
     -
     -
     - 391
     - M4 (62 to 70%), M6
   * - ``anc``, spine to inner
     -
     - 4,598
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
     - M5 (54 to 55%), M3, M4
   * - ``res``, relayed result to the spine
     -
     - 667
     - 655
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
     - 415
     - 415
     - 363
     - 364
     - M6 (93 to 95%)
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
4,778 um is common to both sides and 7,521 um is the whole tree. All but
66 um of the ``anc`` feed to the west is part of the east tree (6,442 um in
all), and the clock trunk to the four pins is 707 um in all. Some spine
logic hangs on the first net of each feed, so these figures are a slight
upper bound on the bus itself.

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
     - 15,212
     - 211
     - 253
     - M6 9,015, M5 4,083, M4 966, M3 870, M2 278
   * - ``anc`` in
     - 2,133
     - 47
     - 0
     - M6 901, M5 750, M3 272, M4 119, M2 91
   * - ``anc`` out
     - 8,933
     - 199
     - 62
     - M6 5,238, M5 2,323, M4 728, M3 504, M2 140
   * - ``relay_res_in`` to ``res_fields_q``
     - 8,131
     - 169
     - 0
     - M6 5,027, M5 2,080, M4 532, M3 434, M2 59
   * - ``res_fields_q`` to ``relay_res_out``
     - 3,612
     - 75
     - 24
     - M6 1,291, M5 1,245, M3 670, M4 250, M2 157
   * - own ``res_out``
     - 2,642
     - 55
     - 21
     - M5 1,104, M3 696, M6 546, M4 201, M2 96
   * - reset in
     - 24
     - 24
     - 0
     - M4, M2, M3
   * - reset out
     - 138
     - 138
     - 0
     - M6 62, M4 50

"Other loads" counts the cell inputs on those nets that are neither a
buffer or inverter of the relay nor its end. The relay registers also feed
the partition's own pipeline, so the "out" figures include that fan-out and
overstate the crossing itself. One ``bc`` bit leaves its register through
an inverter, which the ``bc`` out figure includes. Note that the relay
registers are not kept at the near edge. The ``bc`` registers lie between
x = 12 and 98 um, from y = 5 to 142 um, and the ``res`` relay registers
between x = 12 and 143 um over the whole height, so each relayed bit
crosses the partition in two legs of varying length.

Margins
=======

The flat timing check times both levels as one netlist in mode ``func``,
with the flow's own extracted parasitics of each level and propagated
clocks. Setup is at SS with 5% OCV and hold at SS and FF. It reports the
worst path through each placement's input pins and through its output
pins, not each bus. A hop gets its own figure where that worst path lies
on it. Elsewhere the table gives the worst figure of the pins that the hop
passes, marked "at least", and the hop's own margin is at least that
much. A hop from an inner to an outer partition passes the inner
partition's outputs and the outer partition's inputs, and the larger of
the two bounds is given.

.. list-table:: Margin of each hop in ps, setup SS / hold SS / hold FF
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - hop
     - west outer
     - west inner
     - east inner
     - east outer
   * - ``bc``, ``anc`` and reset, spine to inner
     -
     - at least 132.7 / 103.9 / 37.4
     - at least 138.0 / 111.1 / 49.7
     -
   * - ``bc`` and reset, inner to outer
     - at least 419.3 / 159.0 / 74.6
     -
     -
     - at least 431.7 / 140.6 / 69.5
   * - ``anc``, inner to outer
     - 419.3 / at least 159.0 / at least 74.6
     -
     -
     - 431.7 / at least 140.6 / at least 69.5
   * - ``res``, outer to inner
     - 423.2 / 167.8 / 77.2
     -
     -
     - 411.5 / 180.1 / 89.9
   * - ``res``, own result to the spine
     -
     - at least 419.3 / 95.8 / at least 41.8
     - at least 431.7 / 106.4 / 44.6
     -
   * - ``res``, relayed result to the spine
     -
     - at least 419.3 / at least 95.8 / 41.8
     - at least 431.7 / at least 106.4 / at least 44.6
     -
   * - ``scan_in``, ``func``
     - 112.1 / 159.0 / 74.6
     - 132.7 / 103.9 / 37.4
     - 138.0 / 111.1 / 49.7
     - 103.9 / 140.6 / 69.5
   * - ``scan_in``, setup in ``shift``
     - 9,112.1
     - 9,132.7
     - 9,138.0
     - 9,103.9
   * - ``scan_out``, setup in ``shift``
     - 8,930.3
     - 9,024.0
     - 9,092.0
     - 8,967.2
   * - ``scan_out``, ``func``
     - none / at least 167.8 / at least 77.2
     - none / at least 95.8 / at least 41.8
     - none / at least 106.4 / at least 44.6
     - none / at least 180.1 / at least 89.9

Every bound in the spine-to-inner row is set by ``scan_in``, which has the
worst paths into every placement. The setup bounds of the inner
partitions' outputs are set by the ``anc`` hop to the outer partition, and
the hold bounds of the outer partitions' inputs by ``scan_in``. Hold in
``shift`` is the same as in ``func``.

Nothing fails. The smallest hold margin between the levels is 37.4 ps at
FF, from ``scan_in[12]`` into the west inner partition. The smallest of a
functional bus is 41.8 ps, on the relayed result from the west inner
partition to the spine's result register. The relay hop across the inner
partition, which the specification names as the longest bus path, keeps
419.3 ps of setup in the west and 431.7 ps in the east. ``scan_out`` has no
setup check in ``func``, because the tester reads it only while shifting.
Over the whole design the worst slacks are 33.3 ps of setup at SS and
15.0 ps of hold at FF, both on paths within one level.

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

The partition's spread is over its share of the budget. The total skew is
set by the earliest sink in the east inner partition against the latest in
the west inner partition, and it meets its limit.

Not measured
============

The following were not measured:

* The stations, lengths, margins and clock figures at 16 bytes. Those
  above are run r26's, on the 32-byte layouts.
* The margin of each bus hop where the flat timing report names a path on
  another bus (the "at least" figures above).
* Crosstalk. Margins come from one extracted RC corner with no coupling
  analysis.
* The memories, which have typical timing views only, so every path into
  or out of an SRAM is an estimate at SS and FF.
* The latency in cycles on the routed netlists. The hops were traced
  register to register there, and the latency was measured on the RTL.
* The length of the clock tree inside the partition and of the wires
  beyond the first station of each bus.

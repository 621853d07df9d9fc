=============================
Melilite-RE integration notes
=============================

``re_encoder`` is a hard block of 691.254 x 191.16 um that holds one encoder
for one 50 GbE port. It is placed once per port. The spine column is in the
middle of the block, and all signal pins are on the spine's part of the south
and north edges. Ingress, clock, reset and scan come in from the south, and
egress and APB leave to the north.

The outline, the pins and the places of the partitions are those of release
1.3, built at an extension width of 16 bytes, and were read from the routed
DEF of its sign-off of record, run r46. The partition's abstract is that of
run e1m6, which r46 rebuilds. Other figures come from run r26
(commit ``3507515``) on the 32-byte design unless another run is named. Run
r32, the sign-off of record of release 1.0, rebuilt the same layouts cell
for cell. Figures that rest on the memories' views are marked as estimates,
because those views are abstract and typical only (see Estimates).

Outline and pins
================

The die is 691.254 x 191.16 um (132,140.1 um\ :sup:`2`) and the core is
inset by 1.08 um on every side. All 314 signal pins are on M5, 0.024 um
wide, on the part of the south and north edges above the spine column
(x = 302.856 to 388.464 um). The east and west edges have no pins.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 22 44

   * - edge
     - layer
     - pins
     - x (um)
     - ports, west to east
   * - south
     - M5
     - 158
     - 311.052 to 386.412
     - ``in_data``, ``in_bytes``, ``in_ready``, ``in_end``, ``in_start``,
       ``in_valid``, ``clk`` (345.612), ``rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
   * - north
     - M5
     - 156
     - 310.572 to 385.452
     - ``out_data``, ``out_bytes``, ``out_ready``, ``out_token``,
       ``out_end``, ``out_start``, ``out_valid``, ``pclk``, ``presetn``,
       APB controls, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``
   * - whole die
     - M9
     - 2
     - 0 to 691.254
     - ``VDD`` on 132 straps and ``VSS`` on 133 straps, 1.6 um wide and
       189.02 um long, north-south at 5.2 um per net

The counts and positions were read from run r46's routed DEF
(``build/flow/re_encoder/final/re_encoder.def``), and x is the centre of a
pin. Each bus runs from bit 0 outward from the centre of the edge.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - clock
     - mode ``func``
     - mode ``shift``
     - notes
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Pin at the centre of the south edge.
   * - ``pclk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``. Only the spine's APB slave runs on it. It
       may stop between accesses, and traffic does not need it.

The classifier and the encapsulator are balanced to the block's ``clk``
insertion, taken as the mean arrival at the 577 registers that sit on the
block's ports. Every port budget below is measured from that mean. At the
sign-off of run r26 it reads:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` at the port registers, mean
     - 381.8 ps
     - 293.1 ps
     - 243.7 ps
   * - ``clk``, farthest port register from the mean
     - 8.6 ps
     - 7.2 ps
     - 6.9 ps
   * - ``pclk`` at the port registers, mean
     - 74.8 ps
     - 55.4 ps
     - 45.3 ps

Across the whole block the latest ``clk`` sink is 401.7 ps and the skew
58.7 ps at SS without derates, against the specification's 590 ps and
100 ps (project clock tree check on run r26). Each path between ``clk`` and
``pclk`` passes a two-flop synchronizer or holds its data stable while the
synchronized request is in flight, and is bounded to one ``clk`` period. No
clock is divided or generated inside the block.

Port timing
===========

Minimum delays are 0 ps everywhere. The block is constrained with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. The
slack columns are mode ``func`` from the sign-off of run r26, setup at SS
and hold at FF, the worst corner of each.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 14 13 13

   * - ports
     - clock
     - budget outside the block
     - kind
     - setup slack (ps)
     - hold slack (ps)
   * - ``in_valid``, ``in_start``, ``in_end``, ``in_bytes``, ``in_data``
     - ``clk``
     - 450 ps
     - input delay
     - 40.3
     - 25.1
   * - ``in_ready``
     - ``clk``
     - 500 ps
     - output delay
     - 226.1
     - 63.6
   * - ``out_valid``, ``out_start``, ``out_end``, ``out_token``,
       ``out_bytes``, ``out_data``
     - ``clk``
     - 500 ps
     - output delay
     - 199.2
     - 61.2
   * - ``out_ready``
     - ``clk``
     - 450 ps
     - input delay
     - 31.1
     - 32.6
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 4 ns
     - input delay
     - 5,335.9
     - 20.9
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4 ns
     - output delay
     - 5,750.5
     - 58.3
   * - ``scan_in``
     - ``clk``
     - 500 ps
     - input delay
     - 85.4
     - 27.9
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - 500 ps
     - input delay
     - held at 0
     - held at 0
   * - ``scan_out``
     - ``clk``
     - 500 ps
     - output delay
     - not checked
     - 55.8
   * - ``rst_n``, ``presetn``
     -
     - 1 ns to the synchronizers
     - asynchronous, no hold check
     - recovery 916.0 and 994.1
     -

``scan_in[40]`` and ``scan_out[40]`` carry the ``pclk`` chain and are timed
against ``pclk`` with the same 500 ps. ``scan_out`` has no setup check in
``func``, because the tester reads it only while shifting. ``in_ready`` is
the one output that is not purely registered. It also falls asynchronously
as soon as ``rst_n`` is asserted.

The sign-off reports slack by endpoint, not by port. The table groups its
endpoint list (``build/signoff/re_encoder/timing/func/*/sta.tsv``) by port.
An output port is an endpoint, so its figure is exact. An input's figure is
the worst of the endpoints whose worst path starts at one of its ports, so
a port whose paths are nowhere an endpoint's worst can hide a smaller
slack. No path of the block has less than the sign-off's worst over all,
31.1 ps of setup (``out_ready``) and 15.9 ps of hold.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, may be asserted at any time without a clock, and are
released inside the block through two-flop synchronizers. The release
needs the clock: at least two rising ``clk`` edges must come while
``rst_n`` is low. The resets need no order between them, and one reset
generator can drive both.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum low time
     - why
   * - ``rst_n``
     - 30 ns and two rising ``clk`` edges
     - Three ``pclk`` periods, so that the ``pclk`` side sees the core reset
       through its two-flop synchronizer at any phase. Two ``clk`` edges, so
       that the spine is still in reset when the last result from before
       the reset reaches it.
   * - ``presetn``
     - 10 ns
     - One ``pclk`` period.

The lengths are derived in the specification (*Melilite-RE encoder
specification*, section Resets), which also says what each reset does
alone. Each pin is bounded to 1 ns into its synchronizer, and run r26's
sign-off leaves 916.0 ps of recovery slack on ``rst_n`` and 994.1 ps on
``presetn`` at SS.

A core reset is seen downstream. The packet in flight is cut without
``out_end`` and the next packet opens with a reset token, which makes the
decoder empty its store. The tunnel must therefore carry the reset token to
the decoder like any other beat. After the release ``in_ready`` stays low
while the encoder clears its caches. It rises after the 267th rising ``clk``
edge that follows the release, so the classifier has to hold its traffic
that long (*Melilite-RE ports and registers*, section Resets).

The synchronizers act in scan mode as in function: a reset pin asserts its
domain's reset at once and releases it two edges of that domain's clock
after the pin rises, so a test releases a reset and waits two edges of its
clock. ``scan_mode``, like ``scan_en``, drives the test enable of every
clock gate.

Scan
====

The block has full scan with clock gating and 41 chains. The chains are
stitched by location in layout, and since release 1.2 they keep the flops
of each clock gate together (*h1: hold buffers on the scan chains*). The
lengths below are those of run r26 at 32 bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - ``scan_in``/``scan_out`` bits
     - clock
     - chains
     - flops a chain
   * - 7 to 0
     - ``clk``
     - ``u_match_west_outer``
     - 767 (bits 0 and 4) or 768
   * - 15 to 8
     - ``clk``
     - ``u_match_west_inner``
     - 767 (bits 8 and 12) or 768
   * - 23 to 16
     - ``clk``
     - ``u_match_east_inner``
     - 767 (bits 16 and 20) or 768
   * - 31 to 24
     - ``clk``
     - ``u_match_east_outer``
     - 767 (bits 24 and 28) or 768
   * - 39 to 32
     - ``clk``
     - spine
     - 1,398 (bits 34, 37 and 39) or 1,397
   * - 40
     - ``pclk``
     - spine, APB side
     - 48

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` both
1. ``scan_en`` also enables all clock gates in the block. A full load
takes 1,398 shift cycles. The project's scan shift simulation passed all 41
chains on the routed netlists of run r26 in 1,462 shift cycles, and
the six flops of the reset synchronizers are on no chain.

Power and IR drop
=================

The block uses M1 to M7 for signals, and M8 and M9 for power straps. Power
is fed from bumps on a 16 um pad, in two interleaved arrays with a pitch of
50 um each way:

.. list-table::
   :header-rows: 1
   :widths: 12 32 12 44

   * - net
     - pad centres (um)
     - bumps
     - feed points given to the IR check
   * - ``VDD``
     - x = 25 to 675, y = 25 to 175
     - 56
     - 468
   * - ``VSS``
     - x = 50 to 650, y = 50 to 150
     - 39
     - 324

``scripts/bump_sources.py`` (``make bumps``) places the arrays on the
routed die and gives each bump as the M9 straps of its net under the pad,
each at the pad's centre line and 6 um above and below it, which makes two
or three straps and six or nine points a bump. It writes
``signoff/re_encoder_bumps.toml``, whose points come from run e1m6's routed
DEF. A pad that covers no strap of its net stops the script.

The static drop is measured from the bumps. The block takes the whole 3%
per rail (18.9 mV at 0.63 V), split as 2.5% at the top and 0.5% in each
partition (*Melilite-RE encoder specification*, section Power grid and IR
drop).

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 20 22

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - top, from the bumps
     - 2.5%
     - 0.85% (5.34 mV)
     - 1.15% (7.23 mV)
     - r32, partitions at 48.1 mW
   * - top, from the bumps
     - 2.5%
     - 0.85% (5.34 mV)
     - 1.15% (7.22 mV)
     - r26, partitions at 46.7 mW
   * - ``re_match``, from its M6 pins
     - 0.5%
     - 0.33% (2.06 mV)
     - 0.27% (1.70 mV)
     - r32, at 48.1 mW
   * - ``re_match``, from its M6 pins
     - 0.5%
     - 0.33% (2.06 mV)
     - 0.27% (1.70 mV)
     - r26, at 46.7 mW

The top's worst nodes are spine clock buffers near the south edge, at
(384.05, 4.05) on VDD and (378.43, 2.70) on VSS. The top's check ties each
partition's supply pins to one node, so at a partition its figure is an
average over the pins, and the partition's own drop adds to it. The worst
of each level add up to 1.2% on VDD and 1.4% on VSS in runs r26 and r32.
No analysis of both levels as one grid was run. All drop figures are
estimates, because the memories' current comes from their typical-only
views.

The sign-off of record gives the block 212.8 mW at SS on the ``workload``
test (run r32), with each partition counted at its own 48.1 mW. Run r26
gave 207.0 mW, before the partition carried its 256x128 memories at
3.0 mW. At TT the top's own power,
without the partitions, is estimated at 24.3 mW (see Partition budgets for
how the estimate is made). The partitions are Liberty models with no power
of their own at the top, so that figure covers the spine, the channels and
the two staging memories. At SS the same estimate reads 20.6 mW, against
the 20.4 mW that the sign-off's total less its four partitions leaves in
runs r26 and r32 alike.

Partition budgets
=================

``re_match`` is placed four times, and the top holds every placement to
the budgets below. Measured figures are from the partition's own sign-off
of run r26 unless another source is named.

Outline and placement
---------------------

The partition is 145.476 x 180.000 um (26,185.7 um\ :sup:`2`, against a
ceiling of 27,200 um\ :sup:`2`). The top places it at
y = 10.032 um, above the 10 um south channel, at x = 6.516 and 157.380 um
mirrored in the west (MY, written FN in the DEF) and at x = 388.464 and
539.328 um unmirrored in the east (R0, written N), in run r46. The master's near edge,
toward the spine, is its west edge.

Pins
----

Bus pins are on M4, 0.024 um wide, at a pitch of 0.816 um from y = 3.084
um. A relayed bit leaves the far edge at the height at which it enters the
near edge, so the wires between an inner and an outer placement run
straight across the 5.4 um channel. The south pins are on M5 at a pitch of
1.008 um. The positions, at the pins' centres, are those of run e1m6's
abstract, and the slacks those of run r26.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 24 18 14 14

   * - edge
     - layer
     - pins
     - ports
     - y or x (um)
     - setup SS (ps)
     - hold FF (ps)
   * - near
     - M4
     - 214
     - ``rst_n`` in
     - y = 3.084
     - 163.4
     - 19.8
   * -
     -
     -
     - ``anc_in`` in
     - y = 3.900 to 39.804
     - 130.7
     - 16.9
   * -
     -
     -
     - ``bc_in`` in
     - y = 40.620 to 98.556
     - 120.9
     - 13.6
   * -
     -
     -
     - ``res_out`` out
     - y = 99.372 to 137.724
     - 93.5
     - 52.3
   * -
     -
     -
     - ``relay_res_out`` out
     - y = 138.540 to 176.892
     - 94.2
     - 54.3
   * - far
     - M4
     - 166
     - ``relay_rst_n`` out
     - y = 3.084
     - 175.2
     - 90.1
   * -
     -
     -
     - ``anc_out`` out
     - y = 3.900 to 39.804
     - 50.9
     - 90.1
   * -
     -
     -
     - ``bc_out`` out
     - y = 40.620 to 98.556
     - 78.6
     - 86.7
   * -
     -
     -
     - ``relay_res_in`` in
     - y = 99.372 to 137.724
     - 79.6
     - 11.7
   * - south
     - M5
     - 21
     - ``scan_in`` in
     - x = 61.644 to 68.700
     - 152.0
     - 14.3
   * -
     -
     -
     - ``part_id`` in
     - x = 69.708 to 70.716
     - 73.4
     - 30.9
   * -
     -
     -
     - ``scan_en`` in
     - x = 71.724
     - held at 0
     - held at 0
   * -
     -
     -
     - ``clk`` in
     - x = 72.732
     -
     -
   * -
     -
     -
     - ``scan_mode`` in
     - x = 73.740
     - held at 0
     - held at 0
   * -
     -
     -
     - ``scan_out`` out
     - x = 74.748 to 81.804
     - 182.5
     - 49.3

Every port is budgeted 600 ps outside the partition each way, against the
mean ``clk`` arrival at the partition's port registers, with 0 ps minimum
delay. The 1 ns hop from one partition's register to the next is split as
400 ps inside the sender, 200 ps of channel and 400 ps inside the receiver.
Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output sees 4 fF.
The outputs are held to 250 ps of transition, because the far-edge outputs
end about 150 um of wire from the relay registers. With 320 ps allowed
inside the partition, the top read ``anc_out[6]`` 5 ps over its own 320 ps
limit in run r19. At the outer placements the
far-edge outputs are left open and ``relay_res_in`` is tied low.

The slacks are grouped by port from the sign-off's endpoint list
(``build/signoff/re_match/timing/func/*/sta.tsv``), as for the block. They
are exact for the outputs. For every input bit the worst path of the
register that it lands on starts at that pin, so the input figures are
those registers' slacks. The worst over all ports, as the sign-off gives
it, is 50.9 ps of setup at SS (``anc_out[40]``) and 11.7 ps of hold at FF
(``relay_res_in[39]``). Paths through the memories are estimates, but no
port path touches one.

Clock
-----

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - figure, at SS
     - measured
     - budget
     - source
   * - top's tree to the four ``clk`` pins
     - 131.1 to 145.7 ps
     - 200 ps (50 ps root, 150 ps trunk), 20 ps between pins
     - top's final stage report
   * - pin to the registers
     - 236.9 to 283.6 ps (46.7 ps)
     - 300 ps, 40 ps
     - partition's final stage report
   * - pin to the memories' clock pins
     - 242.1 to 278.5 ps
     - 300 ps, 40 ps
     - partition's final stage report
   * - spread in each placement, flat
     - 44.5 ps
     - 40 ps
     - project clock tree check
   * - mean at the 231 port registers
     - 236.2 ps, farthest 22.1 ps from it
     - reference of the port budgets
     - sign-off

The stage reports use the flow's own extraction and no derates. The spread
inside the partition is over its 40 ps share of the skew budget, while the
skew over both levels meets its limit (58.7 ps against 100 ps). Trials r27
to r30 did not bring it down.

Power and drop
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - value
     - source
   * - power at SS
     - 48.1 mW
     - sign-off of record r32 (48.11 mW), with each ``fakeram_256x128``
       at 3.0 mW. Run r26 gave 46.7 mW before that addition.
   * - power at TT
     - 49.6 mW
     - own estimate, ``scripts/power_tt.tcl``
   * - static drop
     - 0.33%
     - run r32, 0.33% on VDD and 0.27% on VSS, against the 0.5% share
       (3.15 mV at 0.63 V)

There is no sign-off figure at TT, because the sign-off's power corner is
SS. ``make -f scripts/power.mk power-tt`` times the final netlist with the
kit's TT Liberty and the memories' views, the TT parasitics and the pin
activities of run r26's sign-off (``workload`` test, seed 1), and adds the
0.18 mW a ``fakeram_256x128`` that the sign-off configuration adds. It gives
48.17 mW from Liberty and 49.61 mW in all. The same script at SS
(``power-ss-re_match``) gives 46.67 mW from Liberty and 48.11 mW in all,
which matches the sign-off's 46.67 mW and 48.1 mW. The standard cells draw
more at TT, whose supply is 0.70 V against 0.63 V at SS. The memories have
one view for both and take 40.1 mW of either figure, so both are
estimates.

Layers and supply
-----------------

The partition routes its signals on M2 to M6 and uses M1 only inside the
cells and for the rails. Nothing of it is above M6, and it keeps its own M6
out of a 0.5 um band along its south edge, where the clock, scan and
partition number pins stand on M5. Scan outputs routed along that edge on
M6 had left the top's router no legal via onto two of those pins in each
placement. Its supply pins are its M6 straps, 41 for ``VDD`` and 41 for
``VSS``, 0.288 um wide and running east-west from x = 0.864 to 144.612 um
at 4.32 um per net (``VSS`` from y = 1.536 um, ``VDD`` from y = 1.920 um).
The partition's LEF gives each strap as a pin twice: once whole, and once
in pieces that end halfway between the partition's M5 straps of the same
net. The whole strap lets the top's grid drop its via stacks anywhere along
it. The pieces make an IR analysis that draws a block's current at the
centre of each pin shape spread the load along the strap, as the
partition's cells draw it.

The top's grid lands on every one of these straps. Each M9 strap of the top
(1.6 um wide, 5.2 um per net) takes a via stack onto each M6 strap of its
net that it crosses. On the partition of release 1.1 that is 29 stacks a
strap and 1,189 a net in each of the four placements (run g1, in *Two-level
static drop: the partition cells at the top*). Between each pair of M6
straps (``VSS`` and ``VDD``, 0.096 um apart) and the next lies a 3.648 um
gap, and the top's M8 straps over the partition run only there. They are
1.548 um wide, centred in the gap, and ``VDD`` and ``VSS`` take the gaps in
turn, 20 straps of each net. An M8 strap over a pin, or within about 1 um
of it, would keep pdngen from stacking onto that pin, which is why the grid
of release 1.1, with M8 at a 10 um pitch, reached only 13 of the 41 straps
of each net. The M8 straps are placed from the pins of the partition's
abstract in each placement, so they follow its outline and orientation.
``flow/scripts/partition_landings.tcl`` counts the vias on every strap after
the grid is built and stops the floorplan if a strap has none, and ``make
-f flow/flow.mk landings-re_encoder`` writes the same count for the final
layout.

Keep-outs
---------

The top's flow scripts hold these around each placement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - keep-out
     - set by
   * - 1 um placement halo on every side
     - ``MACRO_PLACE_HALO`` and ``MACRO_ROWS_HALO_*`` in
       ``flow/re_encoder/config.mk``
   * - no top wire on M1 to M6 over the partition, from 1 um inside its
       edge, so only M7 crosses it
     - ``flow/scripts/re_encoder_blockages.tcl``, beside the obstructions
       of the partition's LEF
   * - the spine's M5 and M6 straps stop 1 um short of the partition
     - the partitions' grid halo in ``flow/scripts/re_encoder_pdn.tcl``
   * - a via stack, one cut column wide, from every M9 strap of the top's
       grid onto every M6 supply pin of its net that it crosses, and M8
       straps only in the gaps between the partition's pairs of M6 pins,
       at least 1.05 um from them
     - ``flow/scripts/re_encoder_pdn.tcl``, checked on the floorplan by
       ``flow/scripts/partition_landings.tcl``
   * - no global placement in the 10 um south channel outside the spine
       column (soft blockages), which leaves it to clock and repair buffers
     - ``flow/scripts/re_encoder_macros.tcl``

The blockages stop 1 um inside the partition's edge because, reaching over
the pins, they left 4,800 shorts where the router's vias met the edge pins.

Views
=====

``make views`` builds the hand-off views of both levels from the routed
results under ``build/flow`` into ``build/views`` (``flow/views.mk``). It
needs both levels routed first.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``re_match.gds``, ``re_match.v``
     - the partition's final GDS and netlist, as the flow wrote them
   * - ``re_match.lef``
     - the partition's abstract, with the pins, the supply straps whole and
       in pieces, and the obstructions
   * - ``re_match_SS.lib``, ``re_match_TT.lib``, ``re_match_FF.lib``
     - the partition's timing models, one a corner
   * - ``re_match_SS.spef``, ``re_match_TT.spef``, ``re_match_FF.spef``
     - the partition's parasitics of each corner
   * - ``re_encoder.gds``, ``re_encoder.v``
     - the assembled block with the four partitions merged in, and its
       final netlist
   * - ``re_encoder.lef``
     - the block's abstract, with M1 to M8 obstructed over the whole die
       and the M9 supply straps as pins
   * - ``re_encoder_SS.lib``, ``re_encoder_TT.lib``, ``re_encoder_FF.lib``
     - the block's timing models, each made with the partition's model of
       its corner and without the port drivers of the constraints
   * - ``re_encoder_SS.spef``, ``re_encoder_TT.spef``,
       ``re_encoder_FF.spef``
     - the block's parasitics of each corner
   * - ``re_match_func.sdc``, ``re_match_shift.sdc``,
       ``re_encoder_func.sdc``, ``re_encoder_shift.sdc``
     - the constraints of each mode as the timer reads them on the routed
       level, with each port budget taken from the routed tree's mean
       arrival

SS is 0.63 V and 100 C. The build also checks its views and writes the
results to ``build/views/checks``: the partition placements in the block's
GDS, the block's LEF against its DEF, clock-to-output falling from SS to TT
to FF in each level's models, and the periods of each mode's constraints.

Both GDS views hold each memory as an empty cell of its name, placed as in
the DEF, which integration fills with the memory's own layout at the chip's
merge. Over each memory supply stripe the partition carries one M4 shape of
the supply net, from the first of the grid's via landings on it to the last
(run r39, ``runs/r39-memory-landings.rst``). A via landing alone is 216 nm
long and breaks the kit's rule M4.W.3 wherever the memory is not drawn under
it, so we join them. Every shape lies inside its stripe and has the stripe's
height, and so the memory's layout adds no metal outside its pins at the
merge, and the views are free of DRC faults with or without it.

Estimates
=========

The memories have abstract views with typical timing only. Every figure
that depends on them is an estimate: paths into or out of a memory at SS
and FF (timed with a 10% derate on the memories' arcs), all power and
drop figures, and the Liberty models of both levels.

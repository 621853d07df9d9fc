=============================
Melilite-RE integration notes
=============================

``re_encoder`` is a hard block of 716.04 x 191.16 um that holds one encoder
for one 50 GbE port. It is placed once per port. The spine column is in the
middle of the block, and all signal pins are on the spine's part of the south
and north edges. Ingress, clock, reset and scan come in from the south, and
egress and APB leave to the north.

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
     - Pin at the centre of the south edge. Insertion and skew inside the
       block are budgeted in the specification (section Clock).
   * - ``pclk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``. Only the spine's APB slave runs on it.

The classifier and the encapsulator are balanced to the block's ``clk``
insertion. Port budgets below are taken from the mean arrival of ``clk``
inside the block. Each path between ``clk`` and ``pclk`` inside the block
passes a two-flop synchronizer or holds its data stable while the
synchronized request is in flight, and is bounded to one ``clk`` period.
No clock is divided or generated inside the block.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, may be asserted at any time without a clock, and are
released inside the block through two-flop synchronizers. They need no
order between them. The specification (*Melilite-RE encoder specification*,
section Resets) gives the minimum length of each and says what each one
does alone.

A core reset is seen downstream. The packet in flight is cut without
``out_end`` and the next packet opens with a reset token, which makes the
decoder empty its store. The tunnel must therefore carry the reset token to
the decoder like any other beat. After the release ``in_ready`` stays low
for a little over 260 cycles while the encoder clears its caches, so the
classifier has to hold its traffic that long (the exact count is in
*Melilite-RE ports and registers*, section Resets).

In scan mode (``scan_mode`` 1) the synchronizers are bypassed and the reset
pins drive the block's resets directly.

Port timing
===========

Minimum delays are 0 ps everywhere. The block was constrained with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - ports
     - clock
     - budget outside the block
     - kind
   * - ``in_valid``, ``in_start``, ``in_end``, ``in_bytes``, ``in_data``
     - ``clk``
     - 450 ps
     - input delay
   * - ``in_ready``
     - ``clk``
     - 500 ps
     - output delay
   * - ``out_valid``, ``out_start``, ``out_end``, ``out_token``,
       ``out_bytes``, ``out_data``
     - ``clk``
     - 500 ps
     - output delay
   * - ``out_ready``
     - ``clk``
     - 450 ps
     - input delay
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 4 ns
     - input delay
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4 ns
     - output delay
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - ``clk``
     - 500 ps
     - input delay
   * - ``scan_out``
     - ``clk``
     - 500 ps
     - output delay
   * - ``rst_n``, ``presetn``
     -
     - 1 ns to the synchronizers
     - asynchronous, no hold check

``in_ready`` is the one output that is not purely registered. It also falls
asynchronously as soon as ``rst_n`` is asserted.

Scan
====

The block has full scan with clock gating and 41 chains.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``scan_in``/``scan_out`` bits
     - clock
     - chains
   * - 7 to 0
     - ``clk``
     - ``u_match_west_outer``
   * - 15 to 8
     - ``clk``
     - ``u_match_west_inner``
   * - 23 to 16
     - ``clk``
     - ``u_match_east_inner``
   * - 31 to 24
     - ``clk``
     - ``u_match_east_outer``
   * - 39 to 32
     - ``clk``
     - spine
   * - 40
     - ``pclk``
     - spine, APB side

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` both
1. ``scan_en`` also enables all clock gates in the block. The chains are
stitched in layout, so their lengths are known only from the routed block,
and they come with the hand-off.

Power
=====

The block uses M1 to M7 for signals, and M8 and M9 for power straps. Power
is fed from bumps on a 50 um pitch, with VDD and VSS in separate interleaved
arrays, and the block's M9 straps run under each pad. The static drop is
measured from the bumps, and the block takes the whole 3% per rail, split
between its top level and the partitions. The specification (section Power
grid and IR drop) gives the split and the power estimate.

Hand-off
========

The following views will be delivered with the routed block, built by the
block's own make targets from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the assembled block, with the four partitions merged in
   * - LEF
     - the block's outline, pins and obstructions
   * - Liberty
     - one timing model per corner: SS (0.63 V, 100 C), TT and FF
   * - netlist
     - the final Verilog netlist of the top and the partition
   * - SPEF
     - extracted parasitics of the top and the partition, per corner
   * - SDC
     - one file per mode, ``func`` and ``shift``

The partition's own LEF, which the top uses, gives each M6 supply strap as
a pin twice: once whole, and once in pieces that end halfway between the
partition's M5 straps of the same net. The whole strap lets the top's grid
drop its via stacks anywhere along it. The pieces make an IR analysis that
draws a block's current at the centre of each pin shape spread the load
along the strap, as the partition's cells draw it.

The SRAM views are abstract and typical only, so the timing and power
figures that depend on them are estimates, and so are the Liberty models
derived from them.

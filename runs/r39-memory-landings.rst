====================================================
r39: memory supply landings joined along each stripe
====================================================

The top's DRC failed rule M4.W.3 in every run since r19, 12,821 markers in
r32 and r35, all over the memories inside the partitions. The partition's
``memories`` grid lands a V4 via wherever a 216 nm M5 strap crosses one of a
memory's 96 nm M4 supply stripes, and each via leaves an M4 piece 216 nm long
and 96 nm tall. The kit's deck flags the vertical edges of M4 under 481 nm
long whose height is an even multiple of 24 nm. Inside the memory's own
layout the piece merges into the stripe, but the top's merge draws no memory
inside a partition, so there each piece stood alone. The three attempts
before this one (r26, r31, r34) changed the command's view or drew the
kit's pins.

This attempt changes the partition's own metal. A step after the grid
(``flow/scripts/memory_landings.tcl``, run as the flow's step after the power
grid) draws one M4 shape on the supply net over each stripe, from the first
landing to the last. Each shape lies inside the stripe and has its height, so
the memory's layout adds no metal outside its pin at the chip's merge, and
each keeps the landings' own ends, clear of the signal pins at the memory's
edge. Via count, cuts and straps are as in release 1.0. The step stops the
flow if a stripe-height landing lies on no stripe, or if a lone landing
cannot be lengthened to 504 nm inside its stripe.

Run r39 rebuilt both levels at commit ``225a087`` in the working build at 8
threads and ran the sign-off command with ``--only`` and an output folder of
its own for each level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - r35 (release 1.0 layouts)
     - r39
   * - Shapes drawn
     - none
     - 2,436 over 14,322 landings, 5.98 to 31.90 um long, none lengthened
   * - re_match ``drc,lvs,ir``
     - pass
     - pass: drc 0 on 58 of 288 windows, lvs 7 of 7, drop 0.24% VDD and
       0.35% VSS
   * - re_encoder ``drc``, rule M4.W.3
     - 12,821 markers
     - 0, drc passed on 288 of 1,440 windows
   * - Markers in the deck's rules that stock blocks break too (not judged)
     - 158,677 at the top
     - 159,355 at the top, 44,298 in the partition

The top's run ended with the note ``nothing fails under the pending row
re_encoder:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is
mended``, and no other rule failed. The row, its stand-in ``make nested-drc``
and the pin-only memory GDS generator of r34 were removed in ``6118814``.

The partition's synthesized netlist is the same, byte for byte, as the last
rebuild without the shapes, and so is its global placement. The detailed
placement is not. Its annealing weighs room for routes and sees the new M4,
which was shown by running ``improve_placement`` on r35's resized placement
with and without the shapes (the legalizer alone gave the same placement
both ways). The repair after placement then took a different course, and
the routed partition has 29,699 cells against 28,891, with setup at SS
+10.9 ps against +21.9 ps by the flow's own extraction. The top's routed
setup by the same measure went from +30.3 ps to +47.3 ps. The sign-off
figures of the new layouts are those of the sign-off of record that follows.

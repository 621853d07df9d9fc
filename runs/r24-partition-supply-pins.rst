==================================================
r24 to r26: the partitions' supply pins at the top
==================================================

The top's static drop had stayed at 4.05% on VDD and 4.47% on VSS through
every grid change (``r19-top-signoff.rst``). The cause lay in the
partition's abstract, not in the grid. The IR check draws a block's current
at the centre of each of its pin shapes. Our abstract gave each M6 supply
strap of the partition as one pin shape over the full height, so the load of
each partition entered the top grid on its vertical centre line. In run r23
the via stacks nearest that line (three V6, four V7 and three V8 cuts)
carried about 3.2 mA each, and the worst node of every placement sat there.

Commit ``3507515`` keeps each strap whole in the abstract and adds the same
strap again in pieces, cut halfway between the partition's M5 straps of that
net, so the check spreads the load over the length of the strap.
``flow/scripts/abstract_pins.py`` reads the M5 straps from the partition's
routed DEF and prints how many pieces it wrote.

Two trials on the layout of r23 and the partition of r21 led there. Both
ran ``signoff run --only ir`` with the partition's passing report beside
it, so the partitions carried their power.

.. list-table::
   :header-rows: 1

   * - Run
     - Supply pins in the abstract
     - M6 to M9 stacks on the partitions
     - VDD drop
     - VSS drop
   * - r23
     - whole straps
     - 3,453
     - 4.05%
     - 4.47%
   * - r24
     - pieces only
     - 1,763
     - 0.85%
     - 1.15%
   * - r25
     - whole straps and pieces
     - 3,453
     - 0.85%
     - 1.15%

With pieces alone, pdngen left out every stack that straddled a boundary
between two pieces, half of them, so r24 was not kept even though its
figure was the same. In r25 the top's routed DEF is byte for byte that of
r23, and only the check's view of where the load enters changed. The
partitions' nodes now sit at 0.627 V against the supply's 0.63 V, and the
worst cells are the spine's clock buffers near the south edge, at
(384.05, 4.05) on VDD and (378.43, 2.70) on VSS.

r26 is the whole run of commit ``3507515``. It was also the first build on
a new machine, from an empty ``build/``: both levels went from synthesis to
GDS again, and the partition again came out at 28,891 cells
(4,728.8 um\ :sup:`2`) and the top at 47,182 cells (7,708.9 um\ :sup:`2`),
as in r21 and r23. The partition's sign-off passed with the figures of
r21 (setup +50.9 ps, hold +11.7 ps, 46.7 mW). The top's ended SIGNOFF OPEN
with 27 checks passed and only the DRC row of the pending list open, with
setup +31.1 ps, hold +15.9 ps and 207.0 mW as in r23::

    PASS  ir    drop/VDD: 0.84794 % (at most 2.5), 5.34 mV at clkbuf_leaf_15__12656_ (384.048, 4.05)
                drop/VSS: 1.1465 % (at most 2.5), 7.22 mV at clkbuf_leaf_13__12656_ (378.432, 2.7)
    OPEN  drc   rule/M4.W.3: 12821 [open: tool: ...]
    SIGNOFF OPEN re_encoder (not signed off): 27 passed; open: drc

``make nested-drc`` found all 12,821 markers over the partitions' memories
again. The bump feed points that ``make bumps`` wrote from the rebuilt DEF
equal the committed ones, and the figures recorded in ``runs/signoff.csv``
did not change. The project's own checks (``make -f tools/checks.mk
checks``) passed on r26 with the figures of r22: flat setup +33.3 ps at SS
and hold +15.0 ps at FF, clock insertion 401.7 ps and skew 58.7 ps, and
both scan shifts and the four-state check.

The check still gives each partition one voltage, because it ties the
partition's pins to one node with no resistance between them. The figure is
therefore an average over the partition's pins, not the drop at its worst
pin, and the partition's own drop (0.33% on VDD and 0.27% on VSS in r26)
comes on top of it. The worst top node of the die and the partition's own
worst add up to 1.2% on VDD and 1.4% on VSS, well under the specification's
3%, but the tie can hide a worse pin, and no analysis of the whole hierarchy
as one grid was run.

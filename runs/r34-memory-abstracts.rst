=================================================
r34: the memories drawn in the GDS as their pins
=================================================

Run r34 is the third attempt at the top's open DRC row, rule M4.W.3. The
first two changed nothing: version 1.6d of the sign-off command (r26), and
each memory's kit LEF named in its ``[[macro]]`` entry at the top (r31). This
one gave the memories their metal in the GDS itself.

What was built
==============

Commit ``b06fd65``: ``flow/scripts/memory_gds.py`` reads each memory's LEF
from the kit at build time and writes a GDS cell of the memory's name that
holds the LEF's pin shapes on the layer map's pin datatype (M4 on 40/251)
and nothing else, no obstruction and no device layer. The partition's GDS
stream took the cells of its 14 memories, the top's merge those of the
spine's two, no memory cell was allowed to stream empty, and the memories'
``[[macro]]`` entries named the abstracts at both levels. The layouts were
rebuilt from an empty ``build/`` on a new machine at 8 threads: the
partition's DEF and netlist came out the same, file for file, as the rebuild
without the abstracts, and only the GDS changed. The generator's test
(``make script-tests``) fails on a LEF with a shape before its layer, a layer
without a pin datatype, a pin without shapes, a coordinate off the grid and a
missing file, and it was seen to fail with the first of those checks taken
out of the generator.

Runs
====

Each run used the sign-off command with ``--only`` and an output folder of
its own, in the working checkout of ``b06fd65``.

.. list-table::
   :header-rows: 1

   * - Level, checks
     - Windows drawn
     - Result
   * - re_match, ``drc,lvs``
     - 58 of 288
     - lvs passed (7 of 7 items, the memories traced to their pins); drc
       failed on M4.S.2, 240 markers
   * - re_match, ``drc`` with ``--seed 2``
     - 58 of 288
     - drc failed on M4.S.2, 206 markers, and on no other rule
   * - re_encoder, ``drc``
     - 288 of 1,440
     - no M4.W.3 marker left; drc failed on M4.S.2, 516 markers

The top's run printed::

    FAIL  drc          3 of 4 items passed, 1300 s
            fail rule/M4.S.2: 516 of 'Min. horizontal spacing between M4 :
            40nm' at (303.10, 92.75) in re_encoder, ... and 513 more; stock
            blocks have none
            note: the deck ran on 288 of the die's 1440 windows; --seed draws others
            note: nothing fails under the pending row
            re_encoder:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its
            fault is mended

Cause
=====

So the via pads of the partition grid do merge into the memories' supply
pins once those are drawn, and M4.W.3 goes. M4.S.2 comes from the kit's own
LEF: in ``fakeram7_256x34`` and ``fakeram_256x128`` a signal pin (24 nm wide
at the memory's left edge) and a supply stripe (starting 48 nm in) share
their height, so their facing edges stand 24 nm apart against a 40 nm
minimum. Each partition has 620 such pairs (21 in each 256x34 memory, 67 in
each 256x128, none in the 64x256, whose stripes start 96 nm in). Every one
of the top's 516 markers is an edge of such a pair, as a geometric check of
the memory pin shapes in the top's GDS showed (4,960 such edges over the
whole die). At the partition's own run these markers were the abstract's
own and not counted, as long as the memories had no metal in the GDS.

Outcome
=======

The kit's own pin shapes break a rule, so the attempt stopped there, as
planned. The flow's GDS steps are those of release 1.0 again; the generator
and its test stay, with ``make -f flow/flow.mk memory-gds``, taken in by
neither level's GDS. The row ``re_encoder:drc:rule/M4.W.3`` stays on
``signoff/pending`` and now names all three attempts, ``make nested-drc``
stays its stand-in, and no release 1.1 is declared. Not run: the rest of
either level's sign-off on these GDS files, and the release bars.

========================================
p0: first placements, and setup repair
========================================

The first placements of the partition ran on the RTL as it was being written,
before the first RTL commit, with the stock placement stage. That stage only
repairs slew and load, so setup was left as global placement found it: the
worst setup slack at SS read between -98 and -47 ps over those runs.

The worst path ran from the span shift registers (``store_shift5`` and
``copy_shift5`` in ``re_match``) into the byte compare in ``re_match_compare``.
It had 14 to 16 cell levels, four to six of them buffers fanning the shift
select out across the compare channel, and about 200 ps of wire with a detour
of 3.7 to 4.7 times the straight distance.

We added a setup repair pass after global placement
(``flow/scripts/place_repair.tcl``). The same RTL then placed with positive
slack, and every later placement keeps the pass. Not checked in these runs:
hold, the clock tree, and shift-mode timing.

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup slack at SS
   * - without setup repair
     - -98 to -47 ps
   * - with setup repair
     - +59.8 ps

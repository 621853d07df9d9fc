=====================================================
r10 to r20: partition sign-off and top layout repairs
=====================================================

These runs took the fixes of the first whole sign-off (run r6) and run r9
through the flow and through parts of the sign-off, one cause at a time.
Each used a clean export of the commit named, with the stages before the
changed one copied from the run before.

Partition
=========

r10 (commit ``1fea56a``, 44%) put the clock gates' test enable, the OR of
``scan_en`` and ``scan_mode``, on a placed tree of its own. The 15 gate pins
of run r9 passed, but two branch inputs failed::

    fail slew/func/SS: 2 pins over; worst scan_en_buffer_2_191/A 0.3471 ns (at most 0.32)

The top buffer of the scan-enable tree drove four quarters of the
partition, about 80 um each way. Wide branches now drive two halves.

r14 (commit ``6d5877c``, 52%) failed only one pin, the input of the test
enable's own top buffer (0.331 ns), which the OR2 drove across the
partition. A BUFx12f now stands beside the OR. r16 then failed only on the
pending row that it had made stale (commit ``599b5e1``), and r18 (commit ``ad55b5f``) was the
partition's first SIGNOFF PASS, 27 checks.

Top
===

r13 (commit ``6d5877c``, with the 44% partition of r10) tested the top's
repairs. Structure, crossings, electrical and LVS passed: the edge strips
took the tie cells of the outer ``relay_res_in`` pins, ``scan_in`` got its
buffers, and the GDS merge kept the partition as drawn. It also showed
three new faults::

    OPEN  routing   Lef58EolKeepOut/M4: 691, Lef58EolKeepOut/M5: 62
    OPEN  drc       M4.W.3: 12408   V4.S.1-2-3: 57   M9.S.5: 1

The LEF pins had been grown by their wire stubs, so the top's wires ran
0.6 um into the partition and ended beside its other wires. The pins now
keep their shape and only a 0.06 um gap beside them is cleared. The V4
markers were top vias dropped next to the partition's own, which the LEF
did not list; its cuts along the edge are now obstructions. M9.S.5 came
from narrow M9 pieces that pdngen laid in channels between M9 straps;
the M9 pitch is now 5.2 um. Every M4.W.3 marker lay over a memory inside
a partition (see ``signoff/pending``).

r17 (commit ``35c6cb9``, the first top on the 52% partition) routed clean
in the router's own count and showed 26 narrow M9 pieces in the strips and
channels. It had no sign-off run. r18
stopped in the floorplan, because pdngen takes no M9 pitch below 5.2 um
for the pair (PDN-0175). r19 (commit ``8109cc5``) was a whole top run, in
the next record. r20 routed the top with the pin nets' own cuts left out
of the obstructions: r19 had ended detailed route with four V5 cut shorts
at one south-edge pin of each placement, and r20 with none.

What was not run: a whole top sign-off between r6 and r19.

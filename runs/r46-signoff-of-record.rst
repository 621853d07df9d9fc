=============================================
r46: sign-off of record of release 1.3
=============================================

Run r46 is one ``make signoff`` at 8 threads on a clean clone of commit
``6b2e404`` with an empty ``build/``, from 17:15 to 18:07 (51 minutes). It
carries the resolver and anchor queue of run m2, the top's grid of run g2,
and the bench of release 1.3 with ``make bench-seeds`` as a step of its own.
Every step passed::

  signoff of record: commit 6b2e404, 8 threads
  flow-re_match            pass     176 s
  flow-re_encoder          pass     208 s
  signoff-re_match         pass     644 s  SIGNOFF PASS re_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  bump-feed-points         pass       1 s
  signoff-re_encoder       pass    1902 s  SIGNOFF PASS re_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  two-level-drop           pass     138 s
  cell-classes             pass       3 s
  own-checks               pass      52 s
  bench-seeds              pass     109 s
  views                    pass      43 s

The partition's RTL, constraints and flow did not change since r44, and its
layout came out the same: placed cells, slack, drop and clock figures
repeat r44's. Its power is 47.11 mW against 47.01, because the top bench's
activity changed with the new cases. ``runs/signoff.csv`` holds r46's
figures (commit ``0e18712``).

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r44 (release 1.2)
     - r46
   * - setup / hold, top (sign-off)
     - +30.1 / +17.5 ps
     - +20.2 / +17.6 ps
   * - setup / hold, partition (sign-off)
     - +66.0 / +14.5 ps
     - +66.0 / +14.5 ps
   * - flat timing, setup SS / hold FF
     - +29.8 / +15.2 ps
     - +10.7 / +15.2 ps
   * - partition ports, setup / hold FF
     - +58.5 / +39.4 ps
     - +69.9 / +53.9 ps
   * - clock insertion and spread, both levels
     - 375.2 and 38.0 ps
     - 376.7 and 33.7 ps
   * - drop at the bumps, top VDD / VSS
     - 1.97% / 1.12%
     - 0.60% / 0.84%
   * - drop, partition VDD / VSS
     - 0.29% / 0.23%
     - 0.29% / 0.23%
   * - two-level A, VDD / VSS
     - 1.030% / 1.190%
     - 0.639% / 1.090%
   * - two-level B bound
     - 2.387% / 1.240%
     - 1.407% / 1.140%
   * - two-level C, worst partition cell
     - 1.294% / 0.877%
     - 0.745% / 0.750%
   * - partition fed at the top's landings
     - 0.281% / 0.243%
     - 0.282% / 0.242%
   * - die, top
     - 688.176 x 191.160 um (131,552 um\ :sup:`2`)
     - 691.254 x 191.160 um (132,140 um\ :sup:`2`)
   * - starting utilization, partition / spine column
     - 52.05% / 54.16%
     - 52.05% / 54.12%
   * - synthesized cells, partition / top
     - 17,306 / 36,053
     - 17,306 / 37,426
   * - placed cells, partition / top / block
     - 21,259 / 41,739 / 126,775
     - 21,259 / 44,068 / 129,104
   * - power at SS, partition / top
     - 47.0 / 208.0 mW
     - 47.1 / 208.6 mW
   * - coverage, top lines / branches
     - 98.0% / 96.2%
     - 98.1% / 96.4%
   * - mutants, top (all / control)
     - 26/30 and 18/20 with the extra bench
     - 26/30 and 19/20 with the extra bench, 25/30 and 19/20 by the
       design's runs
   * - mutants, partition
     - 29/30 and 19/20
     - 29/30 and 19/20
   * - ``make bench-seeds``
     - not a step (717 of 720 in run m1)
     - 720 of 720

The top's worst setup path after routing runs from the result collection
into the resolver's launched-step registers (flat timing's worst path ends at
``u_resolve.probe_pos``). The top's die is 3.078 um wider, because the spine
column's outline follows its synthesized cells (1,373 more, with the anchor
queue's eight new entries and the resolver's records), and 965 of its
placed cells are the scan-enable and test-enable trees of run g2. By class
the top places 37,055 cells of logic and registers, 974 of scan, 333 of
clock tree, 2,704 of timing repair, 2,892 hold buffers and 110 ties.

Not run here
============

The release bars and another draw of DRC windows are in run r47's record.

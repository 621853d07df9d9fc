====================================================
r53: sign-off of release 1.4 before the last cases
====================================================

Run r53 was the sign-off of record of release 1.4 until the cases of runs
u8 and u9 changed the bench, and run r55 took its place. It is one ``make
signoff`` at 8 threads on a clean clone of commit ``1792a9e`` with an empty
``build/``, from 03:50 to 04:35 (45 minutes). It carries the layouts of run
r48 unchanged and the bench of this release: sixteen repeats behind a held
egress in the stalls run (run q1), 64-byte packets behind repeats in the
short run (run k1), and the cases of runs u5 to u7 in the long, lap and
partitions runs. Every step passed::

  signoff of record: commit 1792a9e, 8 threads
  flow-re_match            pass     133 s
  flow-re_encoder          pass     179 s
  signoff-re_match         pass     503 s  SIGNOFF PASS re_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  bump-feed-points         pass       1 s
  signoff-re_encoder       pass    1594 s  SIGNOFF PASS re_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  two-level-drop           pass     132 s
  cell-classes             pass       2 s
  added-cells              pass      12 s
  own-checks               pass      34 s
  margin-gaps              pass      48 s
  bench-seeds              pass      75 s
  views                    pass      32 s

A first run on commit ``3939aef`` (r52) was stopped after the partition's
sign-off had passed, because mutant 3 of the second draw still survived
(run u6) and commit ``1792a9e`` changed the bench.

Same layouts as r48
===================

The synthesized netlists and the routed DEF files of both levels are the
same, byte for byte, as r48's. The partition's and the top's GDS differ
only in the time stamps of their library and cell headers. The sign-off's
figures of both levels, which ``--record`` writes into
``runs/signoff.csv``, are all equal to r48's, so the file is unchanged.
The project's own checks give r48's figures as well: flat timing +28.2 ps
setup at SS and +12.5 ps hold at FF (+107.2 and +21.9 ps through the
partition ports), the worst partition cell 0.721% of 3% on VSS in the
two-level drop, 20,418 and 40,783 placed cells by the same classes, and
the margin gaps of r48 (partition 9.2 + 8.8 = 18.0 ps, top 4.3 + 8.5 =
12.8 ps).

What moved
==========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r48
     - r53
   * - top mutants, all modules (twelve runs)
     - 26 of 30 (27 with the extra bench)
     - 27 of 30
   * - top mutants, control logic
     - 19 of 20
     - 19 of 20
   * - partition mutants (the top's bench)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - top coverage, lines / branches
     - 98.1% / 96.4%
     - 98.2% / 96.5%
   * - ``make bench-seeds``
     - 720 of 720
     - 720 of 720

In the top's draw the command again set top 19 aside by its rule and drew
another mutant, which the runs caught. The survivors are top 1, 8 and 9
and control 101, whose reasons are in ``mutants.rst``. Top 21 is now
caught by ``test=stalls,seed=10``. The partition's survivors are 6 and
control 95, as before.

==============================
r41: sign-off of record, 1.1
==============================

Run r41 is one ``make signoff`` on a clean clone of commit ``5f98709`` with
an empty ``build/``, at 8 threads on 15 cores, in 55 minutes. It is the
first sign-off of record with the memory supply landings of run r39, the
width-parametric benches and the count tree fix, and the first without the
M4.W.3 row. ``signoff/pending`` was empty. Every step passed::

    signoff of record: commit 5f98709, 8 threads
    flow-re_match            pass     454 s
    flow-re_encoder          pass     172 s
    signoff-re_match         pass     658 s  SIGNOFF PASS re_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bump-feed-points         pass       1 s
    signoff-re_encoder       pass    1626 s  SIGNOFF PASS re_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    two-level-drop           pass     519 s
    own-checks               pass      51 s
    views                    pass      44 s

The command wrote its figures with ``--record``, and commit ``020a683``
carries them in ``runs/signoff.csv``. The routed DEFs of both levels are the
same, byte for byte, as those of run r39 in the working build, so the
layouts repeat at a fixed thread count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r35 (release 1.0 layouts)
     - r41
   * - re_match setup and hold, sign-off slack
     - +50.9 ps and +11.7 ps
     - +22.6 ps and +9.5 ps
   * - re_encoder setup and hold, sign-off slack
     - +31.1 ps and +15.9 ps
     - +53.9 ps and +15.7 ps
   * - Flat setup at SS and hold at FF
     - +33.3 ps and +15.0 ps
     - +10.9 ps and +15.1 ps
   * - Clock insertion and skew across both levels
     - 401.7 ps and 58.7 ps
     - 399.9 ps and 40.6 ps
   * - Clock spread inside each partition
     - 44.5 ps
     - 33.8 ps
   * - Static drop, re_match and re_encoder
     - 0.33% VDD, 0.27% VSS; 0.85% VDD, 1.15% VSS
     - 0.24% VDD, 0.35% VSS; 0.86% VDD, 1.11% VSS
   * - Static drop at a partition cell, both grids as one
     - 2.30% VDD, 2.58% VSS
     - 2.21% VDD, 2.48% VSS
   * - Cells, re_match placed and re_encoder synthesized
     - 28,891 and 37,569
     - 29,699 and 37,588
   * - Power at SS, re_match and re_encoder
     - 48.11 mW and 212.92 mW
     - 48.15 mW and 213.19 mW
   * - DRC, top
     - 12,821 M4.W.3 markers (pending row)
     - 0
   * - Mutants, top and partition
     - 27/30 and 19/20; 28/30 and 18/20
     - 27/30 and 19/20; 29/30 and 18/20

The partition's setup slack fell from +50.9 ps to +22.6 ps. Its worst
path is now inside the compare, ``store_shift5[6]`` to ``u_compare.equal_q[55]``,
in a detailed placement that the new M4 moved (run r39). The top gained
23 ps, and the partition's clock tree came out 10.7 ps tighter, under the
plan's 40 ps for the first time. The partition's mutant figure counts its
own bench, which kills mutant 14. The two-level drop check ran on the
layouts and power that both sign-off runs judged. It solved both grids as
one and found 2.21% and 2.48% at the worst partition cell, and gave 3.25%
and 3.78% for the looser bound of the worst top landing plus the
partition's own drop fed at the 377 landings that the top's grid reaches.

Not run in r41: the release bars and further DRC draws, which follow as run
r42 on the same build.

======================================
r35: the sign-off of record after r34
======================================

Run r35 is ``make signoff`` on a clean clone of commit ``43b6991``, with an
empty ``build/``, on a new machine of 15 cores at 8 threads a step. It checks
that the flow, with the GDS steps of release 1.0 back after run r34, still
gives release 1.0's layouts and figures, and it tries the top's open DRC row
again. Every step passed, in 50 minutes. The summary that the target
printed::

    signoff of record: commit 43b6991, 8 threads
    flow-re_match            pass     319 s
    flow-re_encoder          pass     188 s
    signoff-re_match         pass     738 s  SIGNOFF PASS re_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bump-feed-points         pass       1 s
    signoff-re_encoder       pass    1860 s  SIGNOFF OPEN re_encoder (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    nested-drc               pass       2 s
    own-checks               pass      40 s
    views                    pass      37 s

The top's DRC gave the 12,821 M4.W.3 markers of runs r26, r31, r32 and r33
again, under the pending row, and the stand-in passed on them::

    OPEN  drc          3 of 4 items passed, 1851 s
            fail rule/M4.W.3: 12821 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
            note: the deck ran on 288 of the die's 1440 windows; --seed draws others

Every figure that the sign-off command and the project's checks report is
that of run r32, with one exception: the top's power at SS is 212.92 mW
against 212.81 mW, 0.06% more. The layouts give the same slack, drop and
areas, and the partition's power is 48.11 mW in both runs. Of the files
that the power check reads, only the testbench changed between r32 and r35
(its directed cases and the long run's split, commits ``e750b8c`` and
``c3f0752``); the difference was not traced further. ``runs/signoff.csv``
holds r35's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - re_match
     - re_encoder
   * - setup and hold slack (ns)
     - +0.0509, +0.0117
     - +0.0311, +0.0159
   * - power at SS (mW)
     - 48.11
     - 212.92
   * - static drop, worst rail (%)
     - 0.327 (limit 0.5)
     - 1.152 (limit 2.5)
   * - die area (um2)
     - 27,177
     - 136,878
   * - cells after synthesis, placed
     - 22,083, 28,891
     - 37,569, 47,182

The own checks gave flat setup +33.3 ps at SS and hold +15.0 ps at FF,
37.4 ps of hold between the levels, a clock spread of 44.5 ps inside each
partition, and scan shift and the four-state check passing, as in r32.

Another draw of windows
=======================

The sign-off's DRC checks a fifth of each level's 10 um windows, drawn by
seed. Run r36 ran each level's drc once more on r35's build with
``--seed 2``, each with an output folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows, seed 1 (r35)
     - Windows, seed 2 (r36)
     - Found with seed 2
   * - re_match
     - 58 of 288, no marker
     - 58 of 288
     - no marker, PASS
   * - re_encoder
     - 288 of 1,440, 12,821 M4.W.3
     - 288 of 1,440
     - 12,718 M4.W.3 and no other rule

The stand-in script, run on r36's top markers, placed every one of the
12,718 over one of the 56 memories inside the partitions. How far the two
draws overlap was not worked out.

Not run here: the release bars, since the top's pending row fails them as in
run r33.

==========================================
r45: the release bars and more DRC windows
==========================================

Run r45 applied the sign-off command's release bars (``signoff run
--release``) to both levels in the clone of run r44 (commit ``613538b``) and
on its layouts, one level after the other, each with its own output folder
and 8 cores. The clone's ``runs/signoff.csv`` held r44's figures, the same
bytes that commit ``526c03b`` records. The release bars fail every open item,
count only the design's own bench, and compare the figures with
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Time
   * - re_match
     - SIGNOFF PASS
     - 29 passed, the record compared
     - 13 minutes
   * - re_encoder
     - SIGNOFF FAIL
     - 29 passed, the record compared; mutants failed
     - 34 minutes

::

    SIGNOFF PASS re_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL re_encoder (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

    FAIL  mutants      1 of 2 items passed, 1571 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

At a release only the design's own bench counts. The design file holds the
twelve runs of the locked bench, the most that the design check takes, and
they catch 24 of the 30 mutants drawn at the top. The two runs that catch
mutants 4 and 13 stand in the top's extra bench (run m1,
``runs/m1-seed-sweep.rst``), which counts in the sign-off of record but not
here. The control draw passed with 18 of 20. Every other check of the top
passed, the record included. In the partition the top's bench alone catches
29 of 30 and 19 of 20, as in r44.

The deck runs on a fifth of each die's windows. Each level's ``drc`` ran
once more with ``--seed 5``, with ``--only`` and an output folder of its
own, on the same build and on 4 cores, beside the top's release run:

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Markers judged
     - Markers in the rules that stock blocks break, not judged
   * - re_match
     - 54 of 270
     - 0
     - 41,209
   * - re_encoder
     - 276 of 1,380
     - 0
     - 149,575

Neither draw found a judged marker. The top's draw took 32 minutes.
How far the draws of r44 and r45 overlap was not worked out.

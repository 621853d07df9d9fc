==========================================
r42: the release bars and more DRC windows
==========================================

Run r42 applied the sign-off command's release bars (``signoff run
--release``) to both levels in the clone of run r41 (commit ``5f98709``,
with r41's ``runs/signoff.csv`` committed as ``020a683``) and on its
layouts, one level after the other, each with its own output folder. The
release bars fail every open item and compare the figures with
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
     - 18 minutes
   * - re_encoder
     - SIGNOFF PASS
     - 30 passed, the record compared
     - 29 minutes

::

    SIGNOFF PASS re_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS re_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release only the design's own bench counts, so partition mutant 14 is
a survivor there, and the partition caught 28 of 30 and 18 of 20 against
29 and 18 with its own bench in r41 (``runs/mutants.rst``).

The deck runs on a fifth of each die's windows. Each level's ``drc`` ran
once more with ``--seed 3``, with ``--only`` and an output folder of its
own, on the same build.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows of the default draw (r41, r42)
     - Windows of ``--seed 3``
     - Markers judged
     - Markers in the rules that stock blocks break too
   * - re_match
     - 58 of 288
     - 58 of 288
     - 0
     - 45,738 (44,298 in the default draw)
   * - re_encoder
     - 288 of 1,440
     - 288 of 1,440
     - 0
     - 149,826 (159,355 in the default draw)

How far the draws overlap was not worked out, so together they cover at
most two fifths of each die. The draws of runs r36 (``--seed 2``) were
taken on the layouts of release 1.0 and do not count for these.

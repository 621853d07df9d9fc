=====================================
r47: release bars of release 1.3
=====================================

Run r47 ran ``signoff run --release`` on each level, one at a time, in the
clean clone of run r46 (commit ``6b2e404``) with r46's build and with
``runs/signoff.csv`` equal to commit ``0e18712``'s, each with its own
``--out``, at 8 threads. A release counts only the design file's runs, and
compares the figures with ``runs/signoff.csv``.

::

  SIGNOFF PASS re_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS re_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass every release bar, the first time for the top since
release 1.1. The partition took 10 minutes and the top 29.

Mutants at the top
==================

The release run draws the top's mutants as r46's run did, but it set aside
mutant 19 by the sign-off command's rule (a reset value that only reads
without a result can see) and drew another in its place, which the design's
runs caught. The twelve runs then caught 26 of 30, against the bar of 26::

  PASS  mutants      2 of 2 items passed, 1560 s
          note: survivor 1 (all): rtl/re_fp_window.sv:84: ...
          note: survivor 8 (all): rtl/re_match_store.sv:211: ...
          note: survivor 9 (all): rtl/re_clock_gate.sv:9: ...
          note: survivor 21 (all): rtl/re_op_match_queue.sv:75: ...
          note: survivor 101 (control): rtl/re_staging.sv:106: ...

In r46's own run (not a release) mutant 19 counted as a survivor, and the
design's runs caught 25 of 30 there. So the top passes the bar at the
release only by that one redraw. Mutant 21 is still caught by the extra
bench alone (``runs/mutants.rst``).

DRC at another seed
===================

``signoff run ... --only drc --seed 7``, each level on its own ``--out``,
drew other windows than the sign-off's runs and judged no marker at either
level. How far the draws overlap was not worked out.

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - judged markers
     - markers of rules that stock blocks break, not judged
     - time
   * - ``re_match``
     - 54 of 270
     - 0
     - 38,873 in 12 rules
     - 8 minutes
   * - ``re_encoder``
     - 280 of 1,400
     - 0
     - 269,560 in 16 rules
     - 23 minutes

CI: ``env -i PATH=$PATH HOME=/tmp/cihome13 bash .ci/run`` passed on a clean
clone of commit ``606c19b`` in 634 s, the top's mutants included.
